# Setup and hold between two abutted copies of the macro, from its view or its netlist, one corner a run

fconfigure stdout -buffering line
set failures 0
set started [clock seconds]

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc stop {reason} {
  puts "FAIL copy inputs $::kind $::corner: $reason"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    set given [expr {[info exists ::env($name)] ? " ($::env($name))" : ""}]
    stop "$name$given is not set, or its file is missing or empty"
  }
  return $::env($name)
}

proc window {name} {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $::env(COPY_ARRIVAL)}]
  if {![string is double -strict $value] || $value < 0} {
    stop "$name is $value, not a difference in ps of 0 or more"
  }
  return $value
}

set corner $::env(COPY_CORNER)
set kind [expr {[info exists ::env(COPY_KIND)] ? $::env(COPY_KIND) : ""}]
if {$kind ni {view netlist}} {
  stop "COPY_KIND is '$kind', not view or netlist"
}
set pair [input_file COPY_PAIR]
set sdc [input_file COPY_SDC]
set later [window COPY_LATER]
set earlier [window COPY_EARLIER]
set expected $::env(COPY_CONNECTIONS)
set report_file $::env(COPY_REPORT)
if {![string is integer -strict $expected] || $expected <= 0} {
  stop "COPY_CONNECTIONS is $expected, not a count"
}

# Clock settings and derates of the constraints
set source [open $sdc]
set text [read $source]
close $source
set patterns {
  period {^\s*set macro_clk_period\s+([0-9.]+)\s*$}
  setup_uncertainty {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks clk\]\s*$}
  hold_uncertainty {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks clk\]\s*$}
  early_derate {^\s*set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)\s*$}
  late_derate {^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$}
  early_net_derate {^\s*set_timing_derate\s+-early\s+-net_delay\s+([0-9.]+)\s*$}
  late_net_derate {^\s*set_timing_derate\s+-late\s+-net_delay\s+([0-9.]+)\s*$}
  sram_cells {^\s*set srams\s+\[get_lib_cells\s+\{([^\}]+)\}\]\s*$}
  early_sram_derate {^\s*set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)\s+\$srams\s*$}
  late_sram_derate {^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s+\$srams\s*$}
}
foreach {name pattern} $patterns {
  set found [regexp -all -inline -line $pattern $text]
  if {[llength $found] != 2} {
    stop "[expr {[llength $found] / 2}] lines of $sdc give $name, one expected"
  }
  set $name [lindex $found 1]
}

if {$kind eq "view"} {
  set view [input_file COPY_VIEW]
  set clocks propagated
  set inputs "[file tail $view], $pair"
} else {
  set spef [input_file COPY_SPEF]
  set tile_view [input_file COPY_TILE_VIEW]
  set clocks [expr {[info exists ::env(COPY_CLOCKS)] ? $::env(COPY_CLOCKS) : ""}]
  if {$clocks ni {propagated ideal}} {
    stop "COPY_CLOCKS is '$clocks', not propagated or ideal"
  }
  set inputs "$pair, [file tail $spef], [file tail $tile_view]"
}
puts "Copy-to-copy timing, $kind pair, $corner corner: $inputs"
puts "clk period $period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold,\
  cell derates $early_derate early and $late_derate late, clock pin transition 20 ps, $clocks clocks"

# Two copies
# The view pair is two instances of the macro's view. The netlist pair is
# one flat module with both copies' cells (w_ and e_) and every bus
# connection on one net, whose parasitics join the two trees.
if {$kind eq "view"} {
  read_liberty $view
  read_verilog $pair
  link_design nereid_sova_pair
  set copies [get_cells -filter "ref_name == nereid_sova" *]
  if {[lsort [lmap copy $copies {get_full_name $copy}]] ne {copy_east copy_west}} {
    stop "the pair has [llength $copies] copies of nereid_sova, copy_west and copy_east expected"
  }
} else {
  set lib_variable [string toupper $corner]_LIB_FILES
  if {![info exists ::env($lib_variable)] || [llength $::env($lib_variable)] == 0} {
    stop "$lib_variable gives no libraries"
  }
  foreach lib $::env($lib_variable) {
    if {[string match *sova_tile* [file tail $lib]]} {
      continue
    }
    if {![file isfile $lib]} {
      stop "library $lib is missing"
    }
    read_liberty $lib
  }
  read_liberty $tile_view
  read_verilog $pair
  link_design nereid_sova_pair
  foreach prefix {w e} {
    set tiles [get_cells -quiet -filter "ref_name == sova_tile" ${prefix}_*]
    if {[llength $tiles] != 8} {
      stop "[llength $tiles] tile instances in the ${prefix}_ copy, 8 expected"
    }
  }
  read_spef $spef
}

# One clock a copy
# With the view, clocks are propagated, so its arcs count from each copy's
# clk pin. With ideal clocks the timer takes the macro's own clock insertion
# out of those arcs, min on one side and max on the other, and setup read
# 117.7 ps better at SS.
foreach side {west east} {
  create_clock -name clk_$side -period $period [get_ports clk_$side]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_input_transition 20 [get_ports {clk_west clk_east}]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Derates
# The view's delay arcs carry no derate and its setup and hold arcs carry
# the macro's own, so the level above derates the delay arcs alone. The
# netlist takes the derates of the constraints.
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late -cell_delay $late_derate
if {$kind eq "netlist"} {
  set_timing_derate -early -net_delay $early_net_derate
  set_timing_derate -late -net_delay $late_net_derate
  set srams [get_lib_cells $sram_cells]
  if {[llength $srams] != [llength $sram_cells]} {
    stop "[llength $srams] SRAM cells found for $sram_cells"
  }
  set_timing_derate -early -cell_delay $early_sram_derate $srams
  set_timing_derate -late -cell_delay $late_sram_derate $srams
  set_case_analysis 0 [get_ports scan_en]
}

# Connections and their receiving pins
# Each connection is named after its pin pair. With the view the receiving
# pin is the east copy's bus input, with the netlist every load pin of the
# east copy on the joined net.
set receivers {}
set wrong {}
if {$kind eq "view"} {
  foreach pin [get_pins -of_objects [get_cells copy_east] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![regexp {^copy_east/((smp|rel)_in_(valid|sync|data\[\d+\]))$} $name -> port]} {
      continue
    }
    set partner [string map {_in_ _out_} $port]
    set drivers [lmap driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      get_full_name $driver
    }]
    if {$drivers ne [list copy_west/$partner]} {
      lappend wrong "$name driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
      continue
    }
    dict set receivers "copy_west/$partner to $name" [list $name]
  }
} else {
  foreach net [get_nets bus_*] {
    set name [get_full_name $net]
    if {![regexp {^bus_((smp|rel)_in_(valid|sync|data))(_(\d+))?$} $name -> base - - - bit]} {
      lappend wrong "$name is not named after a bus input"
      continue
    }
    set port [expr {$bit eq "" ? $base : "$base\[$bit\]"}]
    set partner [string map {_in_ _out_} $port]
    set drivers {}
    set loads {}
    set foreign {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$direction eq "output" && [string match w_* $pin_name]} {
        lappend drivers $pin_name
      } elseif {$direction eq "input" && [string match e_* $pin_name]} {
        lappend loads $pin_name
      } else {
        lappend foreign "$pin_name ($direction)"
      }
    }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend foreign "a port"
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0 || [llength $foreign] > 0} {
      lappend wrong "$name with [llength $drivers] west drivers, [llength $loads] east loads and\
        [expr {[llength $foreign] ? [join $foreign {, }] : {nothing else}}]"
      continue
    }
    dict set receivers "copy_west/$partner to copy_east/$port" $loads
  }
}
set detail "[dict size $receivers] bus inputs of the east copy driven by their partners of the west copy, $expected expected"
if {[llength $wrong] > 0} {
  append detail ", [llength $wrong] not, such as [lindex $wrong 0]"
}
verdict "copy connections $kind $corner" [expr {[dict size $receivers] == $expected && [llength $wrong] == 0}] $detail

# Parasitics
# Every loaded net of the netlist pair must be annotated, the joined bus
# nets first of all. Tie cells at the tile edge may be annotated in part,
# as in flat timing.
if {$kind eq "netlist"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    verdict "copy parasitics $kind $corner" 0 "annotation report not understood"
  } else {
    set section ""
    set missing {}
    foreach line [split $annotation \n] {
      if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
        continue
      }
      if {[string trim $line] eq "" || [string match "  *" $line]} {
        continue
      }
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend missing "$name (not found)"
        continue
      }
      set loaded 0
      foreach net [get_nets -quiet -of_objects $pin] {
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          set loaded 1
        }
      }
      if {($section eq "none" && $loaded) ||
          ($section eq "partial" && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]])} {
        lappend missing $name
      }
    }
    set detail "$unannotated drivers without parasitics and $partial partly annotated,\
      [llength $missing] of them loaded and not tie cells"
    if {[llength $missing] > 0} {
      append detail ", such as [lindex $missing 0]"
    }
    verdict "copy parasitics $kind $corner" [expr {[llength $missing] == 0}] $detail
  }
}

# Cases
# The difference is set as source latency: the receiving copy's clock late
# by the difference, or the sending copy's clock late by it, which is the
# receiving one early.
set cases [list \
  [list "same edge" 0 0] \
  [list "east clock $later ps later" 0 $later] \
  [list "east clock $earlier ps earlier" $earlier 0]]
set results {}
foreach case $cases {
  lassign $case label west_latency east_latency
  set_clock_latency -source $west_latency [get_clocks clk_west]
  set_clock_latency -source $east_latency [get_clocks clk_east]
  foreach {check property} {setup slack_max hold slack_min} {
    set slacks {}
    dict for {connection pins} $receivers {
      set worst ""
      foreach pin $pins {
        set slack [get_property [get_pins $pin] $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack $pin]
        }
      }
      if {$worst ne ""} {
        lappend slacks [list [lindex $worst 0] $connection [lindex $worst 1]]
      }
    }
    set slacks [lsort -real -index 0 $slacks]
    dict set results $label $check $slacks
    if {[llength $slacks] == 0} {
      verdict "copy $check $kind $corner, $label" 0 "no receiving pin timed"
      continue
    }
    lassign [lindex $slacks 0] worst connection
    set detail [format "%d of %d connections timed, worst %.1f ps (%s)" [llength $slacks] $expected $worst $connection]
    verdict "copy $check $kind $corner, $label" [expr {[llength $slacks] == $expected && $worst >= 0}] $detail
  }
}

# Transitions and loads
# Each copy's own sign-off loads its bus outputs with the constraints'
# 20 fF, while in the pair an output drives its partner's input wire, which
# reaches 28 fF on release 1.2. The limits are the libraries' and any design
# limit that the constraints set, over the whole pair.
if {$kind eq "netlist"} {
  foreach {line limit value} [regexp -all -inline -line {^\s*set_max_(transition|capacitance)\s+([0-9.]+)\s+\[current_design\]\s*$} $text] {
    set_max_$limit $value [current_design]
    puts "design limit from the constraints: max $limit $value"
  }
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  set slew_slack [sta::max_slew_check_slack]
  set cap_slack [sta::max_capacitance_check_slack]
  if {![string is integer -strict $slew_count] || ![string is integer -strict $cap_count] ||
      ![string is double -strict $slew_slack] || ![string is double -strict $cap_slack]} {
    verdict "copy limits $kind $corner" 0 "limit checks not understood ($slew_count, $cap_count, $slew_slack, $cap_slack)"
  } else {
    verdict "copy limits $kind $corner" [expr {$slew_count == 0 && $cap_count == 0}] [format \
      "%d max transition and %d max capacitance violations in the pair, worst slacks %.1f ps and %.1f fF" \
      $slew_count $cap_count $slew_slack $cap_slack]
  }
}

# Margins at the same edge
# The receiving clock can come later by the hold slack and earlier by the
# setup slack.
set same [dict get $results "same edge"]
set margins {}
foreach check {setup hold} {
  set slacks [dict get $same $check]
  lappend margins [expr {[llength $slacks] ? [format %.1f [lindex $slacks 0 0]] : "unknown"}]
}
lassign $margins setup_margin hold_margin
puts "margin $kind $corner: the east clock may arrive up to $hold_margin ps later (hold) and $setup_margin ps earlier (setup)"

# Worst paths at the same edge
# Each row of the expanded path is sorted into the launch clock, the data
# path and the capture clock. On an input pin the delay is the wire's, on
# an output pin the cell's. The derated share of a clock path is what each
# delay carries beyond its value without the derate.
set_clock_latency -source 0 [get_clocks clk_west]
set_clock_latency -source 0 [get_clocks clk_east]

proc derate_of {pin early} {
  set factors [expr {$early ? [list $::early_derate $::early_net_derate $::early_sram_derate]
                            : [list $::late_derate $::late_net_derate $::late_sram_derate]}]
  lassign $factors cell net sram
  if {$::kind eq "view"} {
    return [expr {[get_property [get_pins $pin] direction] eq "output" ? $cell : 1.0}]
  }
  if {[get_property [get_pins $pin] direction] eq "input"} {
    return $net
  }
  set reference [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  set srams [lmap lib_cell [get_lib_cells $::sram_cells] {get_name $lib_cell}]
  return [expr {[lsearch -exact $srams $reference] >= 0 ? $sram : $cell}]
}

proc breakdown {check connection pin} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  # The report's body runs in another frame, so it gets its values here.
  with_output_to_variable text [list report_checks -path_delay $delay -through [get_pins $pin] \
    -format full_clock_expanded -fields {input_pins} -digits 3]
  set path_text $text
  set start [regexp -inline -line {^Startpoint: (\S+)} $text]
  set end [regexp -inline -line {^Endpoint: (\S+)} $text]
  if {[llength $start] != 2 || [llength $end] != 2} {
    stop "the $check path through $pin has no start or end point"
  }
  set start [lindex $start 1]
  set end [lindex $end 1]
  set launch_early [expr {$check eq "hold"}]

  set part launch_clock
  set figures [dict create launch 0 launch_derate 0 capture 0 capture_derate 0 hold_cells 0 hold_delay 0 \
    other_cells 0 other_delay 0 wire 0 margin 0 uncertainty 0 slack "" edge 0 source 0]
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Delay\s+Time\s+Description|-+$)} $trimmed] ||
        [regexp {^\((rising|falling) edge-triggered .*\)$} $trimmed]} {
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $trimmed -> value]} {
      dict set figures slack $value
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+data (arrival|required) time$} $trimmed -> - which]} {
      if {$which eq "arrival"} {
        set part capture_clock
      }
      continue
    }
    if {![regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:([\^v])\s+)?(.+)$} $trimmed -> value time edge description]} {
      stop "line of the $check path through $pin not understood: $trimmed"
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      dict set figures edge $time
      continue
    }
    if {$description eq "clock source latency"} {
      continue
    }
    if {$description eq "clock uncertainty"} {
      dict set figures uncertainty $value
      continue
    }
    if {$description eq "clock reconvergence pessimism"} {
      dict set figures crpr $value
      continue
    }
    if {[regexp {^library (setup|hold) time$} $description]} {
      dict set figures margin $value
      continue
    }
    if {![regexp {^(\S+) \((.+)\)$} $description -> name cell] || $edge eq ""} {
      stop "row of the $check path through $pin not understood: $trimmed"
    }
    if {$cell eq "in"} {
      continue
    }
    # Clock rows end at the register that launches or captures
    set instance [file dirname $name]
    if {$part eq "launch_clock" || $part eq "capture_clock"} {
      set side [expr {$part eq "launch_clock" ? "launch" : "capture"}]
      if {$part eq "launch_clock" && $instance eq $start && [get_property [get_pins $name] direction] eq "output"} {
        set part data
      } else {
        set early [expr {$side eq "launch" ? $launch_early : !$launch_early}]
        set factor [derate_of $name $early]
        dict set figures $side [expr {[dict get $figures $side] + $value}]
        dict set figures ${side}_derate [expr {[dict get $figures ${side}_derate] + $value - $value / $factor}]
        continue
      }
    }
    if {$part eq "data"} {
      if {[get_property [get_pins $name] direction] eq "input"} {
        dict set figures wire [expr {[dict get $figures wire] + $value}]
      } elseif {[regexp {^[we]_hold} $instance]} {
        dict incr figures hold_cells
        dict set figures hold_delay [expr {[dict get $figures hold_delay] + $value}]
      } else {
        dict incr figures other_cells
        dict set figures other_delay [expr {[dict get $figures other_delay] + $value}]
      }
    }
  }
  if {[dict get $figures slack] eq ""} {
    stop "the $check path through $pin gives no slack"
  }
  return [list $path_text $figures]
}

set paths {}
foreach check {setup hold} {
  set slacks [dict get $same $check]
  if {[llength $slacks] > 0} {
    lassign [lindex $slacks 0] - connection pin
    dict set paths $check [list $connection {*}[breakdown $check $connection $pin]]
  }
}

# Report
set report [open $report_file w]
puts $report "Copy-to-copy timing of nereid_sova, $kind pair, $corner corner"
puts $report "Inputs: $inputs"
puts $report "clk $period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold,\
  cell derates $early_derate and $late_derate[expr {$kind eq "netlist" ? ", net derates $early_net_derate and $late_net_derate" : ""}],\
  20 ps on the clock pins, $clocks clocks\n"
puts $report [format "%-28s %-6s %6s %10s  %s" case check timed "worst ps" "connection"]
dict for {label checks} $results {
  dict for {check slacks} $checks {
    if {[llength $slacks] == 0} {
      puts $report [format "%-28s %-6s %6d %10s  %s" $label $check 0 - -]
      continue
    }
    lassign [lindex $slacks 0] worst connection
    puts $report [format "%-28s %-6s %6d %10.1f  %s" $label $check [llength $slacks] $worst $connection]
  }
}
puts $report "\nAt the same edge the east clock may arrive up to $hold_margin ps later (hold) and $setup_margin ps earlier (setup)."
foreach check {setup hold} {
  puts $report "\nWorst $check at the same edge"
  foreach entry [lrange [dict get $same $check] 0 9] {
    lassign $entry slack connection pin
    puts $report [format "  %8.1f ps  %s (%s)" $slack $connection $pin]
  }
}
if {$kind eq "view"} {
  puts $report "\nThe view's arcs carry each copy's own clock insertion, so the clock latencies below read 0\
    and the cells are the view's clock-to-output arc."
}
dict for {check entry} $paths {
  lassign $entry connection path_text figures
  puts $report "\nWorst $check path at the same edge, $connection"
  set rows [list \
    "launch clock latency" [dict get $figures launch] \
    "  of it from the derates" [dict get $figures launch_derate] \
    "capture clock latency" [dict get $figures capture] \
    "  of it from the derates" [dict get $figures capture_derate] \
    "hold buffers ([dict get $figures hold_cells])" [dict get $figures hold_delay] \
    "other cells ([dict get $figures other_cells])" [dict get $figures other_delay] \
    "wire" [dict get $figures wire] \
    "library $check time" [dict get $figures margin] \
    "uncertainty" [dict get $figures uncertainty] \
    "slack" [dict get $figures slack]]
  foreach {label value} $rows {
    puts $report [format "  %-28s %9.1f ps" $label $value]
  }
  puts $report $path_text
}
close $report
puts "report: $report_file"

# Every connection at the same edge
set table_file [file rootname $report_file].csv
set table [open $table_file w]
puts $table "connection,setup_ps,hold_ps,setup_pin,hold_pin"
set rows {}
foreach check {setup hold} {
  foreach entry [dict get $same $check] {
    lassign $entry slack connection pin
    dict set rows $connection $check [list [format %.2f $slack] $pin]
  }
}
dict for {connection checks} $rows {
  set setup [expr {[dict exists $checks setup] ? [dict get $checks setup] : {- -}}]
  set hold [expr {[dict exists $checks hold] ? [dict get $checks hold] : {- -}}]
  puts $table [join [list [string map {" to " " "} $connection] [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $hold 1]] ,]
}
close $table
puts "connections: $table_file"

puts "copy timing $kind $corner: [expr {[clock seconds] - $started}] s, $failures items failed"
if {$failures > 0} {
  exit 1
}
