# Liberty view of a level against its extracted layout, one corner a run

fconfigure stdout -buffering line

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    set given [expr {[info exists ::env($name)] ? " ($::env($name))" : ""}]
    stop "$name$given is not set, or its file is missing or empty"
  }
  return $::env($name)
}

proc stop {reason} {
  puts "FAIL liberty $::level $::corner: $reason"
  exit 1
}

set level $::env(DESIGN_NAME)
set corner $::env(LIBERTY_CORNER)
set view [input_file LIBERTY_VIEW]
set netlist [input_file LIBERTY_NETLIST]
set spef [input_file LIBERTY_SPEF]
set sdc [input_file LIBERTY_SDC]
set report_file $::env(LIBERTY_REPORT)
set limit_pct 3.0
file mkdir [file dirname $report_file]
puts "Liberty check of $level, $corner corner: [file tail $view] against $netlist and $spef"

# Liberty parser
# The view is read as a tree of statements {attr NAME VALUE}, {complex NAME
# ARGS} and {group NAME ARGS BODY}. Anything outside that grammar stops the
# check, so no part of the view goes unread.
proc unquote {token} {
  if {[string index $token 0] eq "\""} {
    return [string range $token 1 end-1]
  }
  return $token
}

proc parse_body {tokens at_name nested} {
  upvar $at_name at
  set body {}
  set count [llength $tokens]
  while {$at < $count} {
    set name [lindex $tokens $at]
    incr at
    if {$name eq "\}"} {
      if {!$nested} {
        error "a closing brace without its group"
      }
      return $body
    }
    if {[string first [string index $name 0] "(){}:;,\""] >= 0} {
      error "'$name' where a name was expected, token $at"
    }
    set next [lindex $tokens $at]
    incr at
    if {$next eq ":"} {
      set value [lindex $tokens $at]
      if {[lindex $tokens [expr {$at + 1}]] ne ";"} {
        error "attribute $name does not end in a semicolon, token $at"
      }
      incr at 2
      lappend body [list attr $name [unquote $value]]
    } elseif {$next eq "("} {
      set arguments {}
      while {[set token [lindex $tokens $at]] ne ")"} {
        if {$at >= $count || $token in {( \{ \} ; :}} {
          error "the arguments of $name are not closed, token $at"
        }
        if {$token ne ","} {
          lappend arguments [unquote $token]
        }
        incr at
      }
      incr at
      set after [lindex $tokens $at]
      incr at
      if {$after eq "\{"} {
        lappend body [list group $name $arguments [parse_body $tokens at 1]]
      } elseif {$after eq ";"} {
        lappend body [list complex $name $arguments]
      } else {
        error "'$after' after the arguments of $name, token $at"
      }
    } else {
      error "'$next' after $name, token $at"
    }
  }
  if {$nested} {
    error "the view ends inside a group"
  }
  return $body
}

proc parse_liberty {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\r?\n} $text { } text
  set pattern {"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+}
  set rest [regsub -all "$pattern|\\s+" $text {}]
  if {$rest ne ""} {
    error "characters outside the grammar, such as '[string range $rest 0 20]'"
  }
  set at 0
  return [parse_body [regexp -all -inline $pattern $text] at 0]
}

proc statements {body kind name} {
  set found {}
  foreach statement $body {
    if {[lindex $statement 0] eq $kind && [lindex $statement 1] eq $name} {
      lappend found $statement
    }
  }
  return $found
}

proc attribute {body name {default ""}} {
  set found [statements $body attr $name]
  if {[llength $found] == 0} {
    return $default
  }
  return [lindex $found 0 2]
}

proc numbers {text} {
  set values {}
  foreach item [split $text ,] {
    set item [string trim $item]
    if {![string is double -strict $item]} {
      error "'$item' is not a number"
    }
    lappend values $item
  }
  return $values
}

# A table is {variables INDEXES ROWS}, with the template's axes unless the
# table names its own
proc read_table {statement templates} {
  lassign $statement kind name arguments body
  set template [lindex $arguments 0]
  if {![dict exists $templates $template]} {
    error "table $name uses the unknown template $template"
  }
  lassign [dict get $templates $template] variables indexes
  foreach axis {1 2} {
    set own [statements $body complex index_$axis]
    if {[llength $own] > 0} {
      lset indexes [expr {$axis - 1}] [numbers [lindex $own 0 2 0]]
    }
  }
  set rows {}
  foreach row [lindex [statements $body complex values] 0 2] {
    lappend rows [numbers $row]
  }
  set width [expr {[llength $variables] == 2 ? [llength [lindex $indexes 1]] : [llength [lindex $indexes 0]]}]
  set height [expr {[llength $variables] == 2 ? [llength [lindex $indexes 0]] : 1}]
  if {[llength $rows] != $height || [llength [lsort -unique [lmap row $rows {llength $row}]]] != 1 ||
      [llength [lindex $rows 0]] != $width} {
    error "table $name does not fit its axes"
  }
  return [list $variables $indexes $rows]
}

if {[catch {parse_liberty $view} tree]} {
  stop "view not understood: $tree"
}
set library [lindex [statements $tree group library] 0 3]
if {[attribute $library time_unit] ne "1ps" ||
    [lindex [statements $library complex capacitive_load_unit] 0 2] ne {1 fF}} {
  stop "the view is not in ps and fF"
}
set templates {}
foreach statement [statements $library group lu_table_template] {
  lassign $statement kind name arguments body
  set variables {}
  set indexes {}
  foreach axis {1 2 3} {
    set variable [attribute $body variable_$axis]
    if {$variable ne ""} {
      lappend variables $variable
      lappend indexes [numbers [lindex [statements $body complex index_$axis] 0 2 0]]
    }
  }
  dict set templates [lindex $arguments 0] [list $variables $indexes]
}
set cells [statements $library group cell]
if {[llength $cells] != 1 || [lindex $cells 0 2 0] ne $level} {
  stop "the view holds [llength $cells] cells, not $level alone"
}

# Arcs of the view
# Each arc is a dict: kind, pin, related, edge (of the related clock), the
# table's transition (rise or fall) and the table.
set arcs {}
set pin_caps {}
set unjudged {}
set pins [statements [lindex $cells 0 3] group pin]
foreach bus [statements [lindex $cells 0 3] group bus] {
  lappend pins {*}[statements [lindex $bus 3] group pin]
}
foreach pin $pins {
  lassign $pin kind group_name arguments body
  set name [lindex $arguments 0]
  set direction [attribute $body direction]
  foreach transition {rise fall} {
    dict set pin_caps $name $transition [attribute $body ${transition}_capacitance [attribute $body capacitance 0]]
  }
  foreach timing [statements $body group timing] {
    set timing_body [lindex $timing 3]
    set type [attribute $timing_body timing_type combinational]
    set related [attribute $timing_body related_pin]
    set early [expr {[attribute $timing_body sdf_cond] ne ""}]
    set sense [attribute $timing_body timing_sense]
    switch -regexp -matchvar match -- $type {
      {^(setup|hold)_(rising|falling)$} {
        set arc_kind [lindex $match 1]
        set edge [expr {[lindex $match 2] eq "rising" ? "rise" : "fall"}]
        set tables {rise_constraint fall_constraint}
      }
      {^(rising|falling)_edge$} {
        set arc_kind [expr {$early ? "output early" : "output late"}]
        set edge [expr {[lindex $match 1] eq "rising" ? "rise" : "fall"}]
        set tables {cell_rise cell_fall}
      }
      {^(min|max)_clock_tree_path$} {
        if {$sense ne "positive_unate"} {
          stop "$name $type is $sense, which the check does not time"
        }
        set arc_kind "insertion [lindex $match 1]"
        set related $name
        set edge ""
        set tables {cell_rise cell_fall}
      }
      {^combinational$} {
        set arc_kind [expr {$early ? "combinational early" : "combinational late"}]
        set edge ""
        set tables {cell_rise cell_fall}
      }
      {^(min_pulse_width|minimum_period)$} {
        dict incr unjudged "$type of $name"
        continue
      }
      default {
        stop "$name has a $type arc, which the check does not time"
      }
    }
    foreach table_name $tables {
      foreach statement [statements $timing_body group $table_name] {
        if {[catch {read_table $statement $templates} table]} {
          stop "$name $type: $table"
        }
        set transition [expr {[string match *rise* $table_name] ? "rise" : "fall"}]
        lappend arcs [dict create kind $arc_kind pin $name related $related edge $edge \
          transition $transition sense $sense direction $direction table $table]
      }
    }
  }
}
if {[llength $arcs] == 0} {
  stop "the view has no timing arcs"
}

# Corner libraries and the layout
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
  stop "the libraries do not set ps and fF"
}

# The views are written from the level's constraints without their driving
# cells, so the same copy is read here.
set view_sdc [file join [file dirname $report_file] ${level}_${corner}_view.sdc]
set source [open $sdc]
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Each session links the netlist afresh, which clears every constraint of
# the one before. Port delays are taken without the mean clock arrival.
proc load_layout {constraints} {
  read_verilog $::netlist
  link_design $::level
  set ::port_names {}
  foreach port [all_inputs] {
    dict set ::port_names [get_full_name $port] 1
  }
  set ::clock_tree_built 0
  source $constraints
  set_propagated_clock [all_clocks]
}

proc port_vertex {port} {
  lindex [[sta::get_port_pin_error port $port] vertices] 0
}

# Sign-off conditions
# The level's own constraints give each port its driver and load. The table
# point nearest them is the one compared.
load_layout $sdc
unset_timing_derate
read_spef $spef
set clocks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  foreach port [get_ports -quiet [get_full_name [lindex [$clock sources] 0]]] {
    dict set clocks [get_full_name $port] [get_name $clock]
  }
}
if {[dict size $clocks] == 0} {
  stop "the constraints define no clock on a port"
}
set port_slews {}
foreach port [all_inputs] {
  set vertex [port_vertex $port]
  foreach transition {rise fall} {
    dict set port_slews [get_full_name $port] $transition [sta::time_sta_ui [$vertex slew $transition max]]
  }
}
set port_loads {}
foreach port [all_outputs] {
  dict set port_loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}

proc nearest {values target} {
  set best 0
  for {set at 1} {$at < [llength $values]} {incr at} {
    if {abs([lindex $values $at] - $target) < abs([lindex $values $best] - $target)} {
      set best $at
    }
  }
  return $best
}

proc opposite {transition} {
  expr {$transition eq "rise" ? "fall" : "rise"}
}

# Table points
# Each arc takes the table point nearest its sign-off conditions and the
# timer settings that reproduce that point: the clock slew of its session,
# an input slew or an output load. The output load axis counts the pin's own
# capacitance, as the timer does for a macro pin, so the port gets the rest.
set runs {}
set compared {}
foreach arc $arcs {
  dict with arc {}
  lassign $table variables indexes rows
  set clock_slew ""
  set settings {}
  set point {}
  set position {}
  set clock_edge [expr {$edge ne "" ? $edge : $transition}]
  if {($kind in {setup hold} || [string match output* $kind]) && ![dict exists $clocks $related]} {
    stop "$pin $kind arc against $related, which is no clock of the constraints"
  }
  foreach variable $variables values $indexes {
    switch -- $variable {
      related_pin_transition {
        if {![dict exists $clocks $related]} {
          stop "$pin arc against $related, which is no clock of the constraints"
        }
        set at [nearest $values [dict get $port_slews $related $clock_edge]]
        set clock_slew [lindex $values $at]
      }
      constrained_pin_transition {
        set at [nearest $values [dict get $port_slews $pin $transition]]
        lappend settings [list slew $pin $transition [lindex $values $at]]
      }
      input_net_transition {
        if {[dict exists $clocks $related]} {
          set at [nearest $values [dict get $port_slews $related $clock_edge]]
          set clock_slew [lindex $values $at]
        } else {
          set from [expr {$sense eq "negative_unate" ? [opposite $transition] : $transition}]
          if {$sense eq "non_unate"} {
            set target [tcl::mathfunc::max {*}[dict values [dict get $port_slews $related]]]
            set at [nearest $values $target]
            lappend settings [list slew $related rise [lindex $values $at]] [list slew $related fall [lindex $values $at]]
          } else {
            set at [nearest $values [dict get $port_slews $related $from]]
            lappend settings [list slew $related $from [lindex $values $at]]
          }
        }
      }
      total_output_net_capacitance {
        set own [dict get $pin_caps $pin $transition]
        set usable [lmap value $values {expr {$value >= $own - 0.01 ? $value : [continue]}}]
        if {[llength $usable] == 0} {
          stop "$pin: every load of its table lies below the pin's own $own fF"
        }
        set value [lindex $usable [nearest $usable [expr {[dict get $port_loads $pin] + $own}]]]
        set at [lsearch -exact $values $value]
        lappend settings [list load $pin $transition [expr {max(0.0, $value - $own)}]]
      }
      default {
        stop "$pin table axis $variable is not timed by the check"
      }
    }
    lappend point [lindex $values $at]
    lappend position $at
  }
  if {[llength $position] == 2} {
    set expected [lindex $rows [lindex $position 0] [lindex $position 1]]
  } else {
    set expected [lindex $rows 0 [lindex $position 0]]
  }
  if {$clock_slew eq ""} {
    set clock_slew 0.0
  }

  # Constraints carry the level's derates, because the level above derates
  # only the delay arcs of a macro. Delays and insertion are compared without.
  set derated [expr {$kind in {setup hold}}]
  set chosen -1
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set run [lindex $runs $index]
    if {[dict get $run clock_slew] != $clock_slew || [dict get $run derated] != $derated} {
      continue
    }
    set fits 1
    foreach setting $settings {
      set key [lrange $setting 0 2]
      if {[dict exists $run settings $key] && [dict get $run settings $key] != [lindex $setting 3]} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $index
      break
    }
  }
  if {$chosen < 0} {
    lappend runs [dict create clock_slew $clock_slew derated $derated settings {} arcs {}]
    set chosen [expr {[llength $runs] - 1}]
  }
  set run [lindex $runs $chosen]
  foreach setting $settings {
    dict set run settings [lrange $setting 0 2] [lindex $setting 3]
  }
  dict lappend run arcs [dict create kind $kind pin $pin related $related edge $edge transition $transition sense $sense \
    point $point expected $expected]
  lset runs $chosen $run
}

# Every port is searched once for paths that the view may lack
foreach derated {1 0} {
  if {[lsearch -exact [lmap run $runs {dict get $run derated}] $derated] < 0} {
    lappend runs [dict create clock_slew 0.0 derated $derated settings {} arcs {}]
  }
}
set first_derated [lsearch -exact [lmap run $runs {dict get $run derated}] 1]
set first_plain [lsearch -exact [lmap run $runs {dict get $run derated}] 0]

# Layout figures
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc edge_name {mark} {
  expr {$mark eq "^" ? "rise" : "fall"}
}

# Worst constraint a capture clock, edge and check from one input and data
# edge. A constraint is the data path less the clock path to the register
# plus the register's own setup or hold, with the data launched at 0.
proc input_constraints {port transition} {
  set found {}
  set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay min_max \
    -group_path_count 20 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_output_delay]} {
      set output [get_full_name [$end pin]]
      set key [list combinational $output]
      dict set found $key 1
      continue
    }
    if {!([$end is_check] || [$end is_gated_clock] || [$end is_latch_check])} {
      continue
    }
    set clock_edge [$end target_clk_edge]
    set clock [get_name [$clock_edge clock]]
    set edge [edge_name [$clock_edge transition]]
    set data [ps [$end data_arrival_time]]
    set latency [ps [$end target_clk_delay]]
    set margin [ps [$end margin]]
    if {[$end min_max] eq "max"} {
      set check setup
      set value [expr {$data - $latency + $margin}]
    } else {
      set check hold
      set value [expr {$latency - $data + $margin}]
    }
    set key [list $check $clock $edge]
    if {![dict exists $found $key] || $value > [lindex [dict get $found $key] 0]} {
      dict set found $key [list $value $latency [get_full_name [$end pin]]]
    }
  }
  return $found
}

# Latest and earliest arrival at an output from a register, by launch clock
# and edge
# The search starts at the clock pins in the output's fan-in, so that paths
# from the inputs, which the combinational arcs stand for, cannot crowd the
# register paths out of the paths kept.
proc output_delays {port transition} {
  set starts {}
  foreach pin [get_fanin -to [get_ports $port] -startpoints_only -flat] {
    if {![dict exists $::port_names [get_full_name $pin]]} {
      lappend starts $pin
    }
  }
  if {[llength $starts] == 0} {
    return {}
  }
  set found {}
  set ends [find_timing_paths -from $starts -${transition}_to [get_ports $port] -path_delay min_max \
    -group_path_count 50 -endpoint_path_count 50]
  foreach end $ends {
    if {[[get_property $end startpoint] is_top_level_port]} {
      continue
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [[$end path] tag] -> clock mark]} {
      stop "launch clock of a path to $port not understood: [[$end path] tag]"
    }
    set side [expr {[$end min_max] eq "max" ? "late" : "early"}]
    set key [list $side $clock [edge_name $mark]]
    set value [ps [$end data_arrival_time]]
    if {![dict exists $found $key] ||
        ($side eq "late" && $value > [dict get $found $key]) ||
        ($side eq "early" && $value < [dict get $found $key])} {
      dict set found $key $value
    }
  }
  return $found
}

# A unate arc of the view stands for the paths from one edge of its input:
# the same edge where it is positive, the other where it is negative.
proc combinational_delays {from to transition sense} {
  switch -- $sense {
    positive_unate {set from_option -${transition}_from}
    negative_unate {set from_option -[opposite $transition]_from}
    default {set from_option -from}
  }
  set found {}
  foreach end [find_timing_paths $from_option [get_ports $from] -${transition}_to [get_ports $to] -path_delay min_max] {
    if {![$end is_output_delay]} {
      continue
    }
    set side [expr {[$end min_max] eq "max" ? "late" : "early"}]
    set value [ps [$end data_arrival_time]]
    if {![dict exists $found $side] ||
        ($side eq "late" && $value > [dict get $found $side]) ||
        ($side eq "early" && $value < [dict get $found $side])} {
      dict set found $side $value
    }
  }
  return $found
}

# Clock tree insertion, from the timer's latency report. The view's insertion
# reaches every register of the level, those inside its macros too, so the
# report adds the macros' own clock tree paths.
proc insertion {clock} {
  with_output_to_variable text [list report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 4]
  set found {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set section [expr {$from eq $to ? $from : ""}]
    } elseif {$section ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      dict set found $section [list $early $late]
    }
  }
  if {![dict exists $found rise] || ![dict exists $found fall]} {
    stop "latency report of $clock not understood: [string range $text 0 400]"
  }
  return $found
}

set data_inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  expr {[dict exists $clocks $name] ? [continue] : $name}
}]
set clock_names [lsort -unique [dict values $clocks]]
set results {}
set layout_arcs {}
set layout_comb {}
set number 0

foreach run $runs {
  load_layout $view_sdc

  # Every input launched at 0 from each clock, every output held to each
  set add {}
  foreach clock $clock_names {
    if {[llength $data_inputs] > 0} {
      set_input_delay 0 -clock $clock {*}$add [get_ports $data_inputs]
    }
    if {[llength [all_outputs]] > 0} {
      set_output_delay 0 -clock $clock {*}$add [all_outputs]
    }
    set add -add_delay
  }
  # An arc of a view relates to one clock. Between clocks that share no
  # period the timer aligns edges hundreds of nanoseconds apart, which no
  # arc stands for, so only paths that one clock launches and captures
  # count.
  foreach launch $clock_names {
    foreach capture $clock_names {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
  if {![dict get $run derated]} {
    unset_timing_derate
  }
  foreach port [dict keys $clocks] {
    set_input_transition [dict get $run clock_slew] [get_ports $port]
  }
  foreach port $data_inputs {
    set_input_transition 0 [get_ports $port]
  }
  dict for {key value} [dict get $run settings] {
    lassign $key what port transition
    if {$what eq "slew"} {
      set_input_transition -$transition $value [get_ports $port]
    } else {
      set_load -$transition $value [get_ports $port]
    }
  }

  # A load set after the parasitics is timed wrongly until they are read again
  read_spef $spef
  incr number
  set state "clock slew [dict get $run clock_slew] ps, [expr {[dict get $run derated] ? "with" : "without"} ] derates"
  puts "session $number: $state, [llength [dict get $run arcs]] arcs"

  set inputs_seen {}
  set outputs_seen {}
  set clocks_seen {}
  set paths_seen {}
  foreach arc [dict get $run arcs] {
    dict with arc {}
    set measured ""
    set basis ""
    set where ""
    switch -glob -- $kind {
      setup - hold {
        if {![dict exists $inputs_seen $pin $transition]} {
          dict set inputs_seen $pin $transition [input_constraints $pin $transition]
        }
        set key [list $kind [dict get $clocks $related] $edge]
        set figures [dict get $inputs_seen $pin $transition]
        if {[dict exists $figures $key]} {
          lassign [dict get $figures $key] measured latency where
          set basis [expr {max(abs($measured), $latency)}]
        }
      }
      output* {
        if {![dict exists $outputs_seen $pin $transition]} {
          dict set outputs_seen $pin $transition [output_delays $pin $transition]
        }
        set key [list [lindex $kind 1] [dict get $clocks $related] $edge]
        set figures [dict get $outputs_seen $pin $transition]
        if {[dict exists $figures $key]} {
          set measured [dict get $figures $key]
          set basis [expr {abs($measured)}]
        }
      }
      insertion* {
        set clock [dict get $clocks $pin]
        if {![dict exists $clocks_seen $clock]} {
          dict set clocks_seen $clock [insertion $clock]
        }
        set measured [lindex [dict get $clocks_seen $clock $transition] [expr {$kind eq "insertion min" ? 0 : 1}]]
        set basis [expr {abs($measured)}]
      }
      combinational* {
        if {![dict exists $paths_seen $related $pin $transition $sense]} {
          dict set paths_seen $related $pin $transition $sense [combinational_delays $related $pin $transition $sense]
        }
        set figures [dict get $paths_seen $related $pin $transition $sense]
        set side [lindex $kind 1]
        if {[dict exists $figures $side]} {
          set measured [dict get $figures $side]
          set basis [expr {abs($measured)}]
        }
        dict set layout_comb [list $related $pin] 1
      }
    }
    lappend results [dict merge $arc [dict create measured $measured basis $basis where $where]]
  }

  # Paths that no arc of the view stands for
  if {$number - 1 == $first_derated} {
    foreach port $data_inputs {
      foreach transition {rise fall} {
        if {![dict exists $inputs_seen $port $transition]} {
          dict set inputs_seen $port $transition [input_constraints $port $transition]
        }
        dict for {key figure} [dict get $inputs_seen $port $transition] {
          if {[lindex $key 0] eq "combinational"} {
            dict set layout_comb [list $port [lindex $key 1]] 1
          } else {
            lassign $key check clock edge
            dict set layout_arcs [list $check $port $clock $edge $transition] 1
          }
        }
      }
    }
  }
  if {$number - 1 == $first_plain} {
    foreach port [lmap port [all_outputs] {get_full_name $port}] {
      foreach transition {rise fall} {
        if {![dict exists $outputs_seen $port $transition]} {
          dict set outputs_seen $port $transition [output_delays $port $transition]
        }
        dict for {key figure} [dict get $outputs_seen $port $transition] {
          lassign $key side clock edge
          dict set layout_arcs [list "output $side" $port $clock $edge $transition] 1
        }
      }
    }
  }
}

# Verdict
# An arc fails when the view and the layout differ by more than 3% of the
# layout figure. For a constraint the figure is the larger of the constraint
# and the clock path to the register that sets it, so that constraints near
# zero are held to the paths they are the difference of.
set report [open $report_file w]
puts $report "# Liberty view $view against $netlist and $spef"
puts $report "# kind,pin,related,clock edge,transition,table point,view ps,layout ps,basis ps,error ps,error %,register"
set worst {}
set misses {}
set view_arcs {}
foreach result $results {
  dict with result {}
  set label "$kind $pin [expr {$kind in {setup hold} || [string match output* $kind] ? "$transition against $related $edge" : $transition}]"
  if {[string match combinational* $kind]} {
    set label "$kind $related to $pin $transition"
  }
  if {[string match output* $kind] || $kind in {setup hold}} {
    dict set view_arcs [list $kind $pin [dict get $clocks $related] $edge $transition] 1
  }
  if {$measured eq ""} {
    lappend misses "$label: the view has it, the layout has no such path"
    puts $report "$kind,$pin,$related,$edge,$transition,[join $point /],$expected,,,,,"
    continue
  }
  set error [expr {abs($expected - $measured)}]
  set relative [expr {$basis > 0 ? 100.0 * $error / $basis : ($error > 0 ? 1e9 : 0.0)}]
  puts $report [format "%s,%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%s" $kind $pin $related $edge $transition \
    [join $point /] $expected $measured $basis $error $relative $where]
  if {![dict exists $worst $kind] || $relative > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $relative $label $expected $measured $basis]
  }
  if {$relative > $limit_pct} {
    lappend misses [format "%s: view %.2f ps, layout %.2f ps, %.2f%% of %.2f ps" $label $expected $measured $relative $basis]
  }
}
close $report

dict for {key seen} $layout_arcs {
  if {![dict exists $view_arcs $key]} {
    lassign $key kind port clock edge transition
    lappend misses "$kind $port $transition against $clock $edge: the layout has the path, the view has no arc"
  }
}
set view_comb {}
foreach result $results {
  if {[string match combinational* [dict get $result kind]]} {
    dict set view_comb [list [dict get $result related] [dict get $result pin]] 1
  }
}
dict for {key seen} $layout_comb {
  if {![dict exists $view_comb $key]} {
    lappend misses "combinational [lindex $key 0] to [lindex $key 1]: the layout has the path, the view has no arc"
  }
}

foreach kind {setup hold "output late" "output early" "insertion max" "insertion min" "combinational late" "combinational early"} {
  set count [llength [lsearch -all -exact [lmap result $results {dict get $result kind}] $kind]]
  if {$count == 0} {
    puts "  $kind: no arc"
    continue
  }
  if {![dict exists $worst $kind]} {
    puts "  $kind: $count arcs, none found in the layout"
    continue
  }
  lassign [dict get $worst $kind] relative label expected measured basis
  puts [format "  %s: %d arcs, worst %.2f%% (%s, view %.2f ps, layout %.2f ps, of %.2f ps)" \
    $kind $count $relative $label $expected $measured $basis]
}
dict for {what count} $unjudged {
  puts "  not compared: $what, which describes the registers inside rather than a port"
}
foreach miss [lrange $misses 0 49] {
  puts "  miss $miss"
}
if {[llength $misses] > 50} {
  puts "  ... and [expr {[llength $misses] - 50}] more misses, see $report_file"
}

if {[llength $misses] > 0} {
  puts "FAIL liberty $level $corner: [llength $misses] of [llength $results] arcs miss the specification's 3%, or stand on one side only"
  exit 1
}
puts "PASS liberty $level $corner: [llength $results] arcs within the specification's 3%"
