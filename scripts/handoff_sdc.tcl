# Hand-off SDC of one level and mode: written from the timer, or timed against the constraints

set failures 0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc input_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL inputs: $what $path is missing or empty"
    exit 1
  }
  return $path
}

proc corner_files {name} {
  set files {}
  foreach {corner path} $::env($name) {
    dict set files $corner [input_file $path $name]
  }
  return $files
}

set task $::env(HANDOFF_SDC_TASK)
set kind $::env(HANDOFF_SDC_KIND)
set level $::env(DESIGN_NAME)
set mode $::env(HANDOFF_SDC_MODE)
set sdc [input_file $::env(HANDOFF_SDC_FILE) "SDC"]
set netlist [input_file $::env(HANDOFF_SDC_NETLIST) "netlist"]
set spefs [corner_files HANDOFF_SDC_SPEFS]
set child_libs {}
if {[info exists ::env(HANDOFF_SDC_CHILD_LIBS)]} {
  set child_libs [corner_files HANDOFF_SDC_CHILD_LIBS]
}
set corners [dict keys $spefs]
puts "$level $mode: $task from [file tail $sdc] ($kind), corners [join $corners {, }]"

# Libraries
# The kit's own files only, and the views of the child level given here.
# SS and FF are loaded together, since the port budgets of the constraints
# take their reference pin from the clock arrivals of every loaded corner.
set kit_lists {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES}
define_corners {*}$corners
foreach corner $corners {
  set kit_libs 0
  foreach lib $::env([dict get $kit_lists $corner]) {
    if {[string first $::env(PLATFORM_DIR)/ $lib] == 0} {
      read_liberty -corner $corner $lib
      incr kit_libs
    }
  }
  if {$kit_libs == 0} {
    puts "FAIL inputs: no kit library for $corner under $::env(PLATFORM_DIR)"
    exit 1
  }
  if {[dict exists $child_libs $corner]} {
    read_liberty -corner $corner [dict get $child_libs $corner]
  }
}

read_verilog $netlist
link_design $level
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
}

# Exception recorder
# Each exception of the constraints is kept with the comment block above it
# in its source file, which is its written reason.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set exceptions {}

# The reason of an exception is the comment block right above it, or else
# the block that heads its paragraph, passing over other exceptions and
# their own comments. A leading label of a few words is left out.
proc comment_block {lines last} {
  set block {}
  for {set index $last} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} {
      break
    }
    set block [linsert $block 0 [string trim [string range $text 1 end]]]
  }
  while {[llength $block] > 1 && [llength [lindex $block 0]] <= 5 && ![string match *. [lindex $block 0]]} {
    set block [lrange $block 1 end]
  }
  return [list $index [join $block " "]]
}

proc is_exception {text} {
  global exception_commands
  expr {[lindex [split [string trim $text]] 0] in $exception_commands}
}

proc source_reason {file line} {
  global source_lines
  if {![info exists source_lines($file)]} {
    set handle [open $file]
    set source_lines($file) [split [read $handle] \n]
    close $handle
  }
  set lines $source_lines($file)
  lassign [comment_block $lines [expr {$line - 2}]] above reason
  if {$reason ne ""} {
    return $reason
  }
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      return ""
    }
    if {[string match #* $text]} {
      lassign [comment_block $lines $index] above reason
      if {![is_exception [lindex $lines [expr {$index + 1}]]]} {
        return $reason
      }
      set index $above
    } else {
      incr index -1
    }
  }
  return ""
}

proc object_names {value} {
  set names {}
  foreach object $value {
    if {[catch {get_full_name $object} name]} {
      lappend names $object
    } else {
      lappend names $name
    }
  }
  return $names
}

proc record_exception {command_string operation} {
  global exceptions
  set file ""
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [dict exists $frame line] && [string match *.sdc [dict get $frame file]]} {
      set file [dict get $frame file]
      set line [dict get $frame line]
      break
    }
  }
  set command [lindex $command_string 0]
  if {$file eq ""} {
    puts "FAIL reasons: $command called from outside an SDC file"
    exit 1
  }
  set reason [source_reason $file $line]
  if {$reason eq ""} {
    puts "FAIL reasons: $command at [file tail $file] line $line has no comment above it"
    exit 1
  }
  set words [list $command]
  foreach word [lrange $command_string 1 end] {
    if {[string match -* $word]} {
      lappend words $word
    } else {
      set names [object_names $word]
      lappend words [expr {[llength $names] > 4 ? "[lrange $names 0 2] ... ([llength $names] objects)" : $names}]
    }
  }
  lappend exceptions [list [file tail $file] $line $reason [join $words " "]]
}

if {$task eq "write"} {
  foreach command $exception_commands {
    trace add execution $command enter record_exception
  }
}

# Constraints
# The project's constraints time the built tree and place the port budgets
# against its mean arrival. The hand-off SDC carries all of that itself.
if {$kind eq "constraints"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set outside [regexp -all -line -- {^\s*(source|include)\s} $text]
  verdict "standalone $level $mode" [expr {$outside == 0}] "[file tail $sdc] reads $outside other files"
  read_sdc $sdc
  verdict "no sign-off procedures $level $mode" [expr {[info commands at_mean_arrival] eq ""}] \
    "the session [expr {[info commands at_mean_arrival] eq "" ? "has no" : "has"}] at_mean_arrival"
}

if {$task eq "write"} {
  foreach command $exception_commands {
    trace remove execution $command enter record_exception
  }

  set written $::env(HANDOFF_SDC_OUT).timer
  write_sdc -no_timestamp -digits 4 $written
  set handle [open $written]
  set body [read $handle]
  close $handle
  file delete $written

  set out [open $::env(HANDOFF_SDC_OUT) w]
  puts $out "# $level, $mode mode: constraints as the timer holds them on the final netlist with its built"
  puts $out "# clock tree, written by scripts/handoff_sdc.tcl from [file tail $sdc] with corners [join $corners { and }]"
  puts $out "# loaded. Times are in ps and capacitances in fF. Every value is resolved, and each port budget"
  puts $out "# counts from its reference pin, the register clock pin nearest the mean clock arrival."
  puts $out "#"
  puts $out "# Timing exceptions, [llength $exceptions] in the order of the source constraints, each with its reason:"
  set number 0
  foreach exception $exceptions {
    lassign $exception file line reason command
    incr number
    puts $out "#"
    puts $out "# $number. $command"
    puts $out "#    $reason"
  }
  if {$number == 0} {
    puts $out "# none"
  }
  puts $out ""
  puts -nonewline $out $body
  close $out
  puts "PASS write $level $mode: [file tail $::env(HANDOFF_SDC_OUT)], $number exceptions with their reasons"
  exit $failures
}

# Figures
# Setup and hold WNS and TNS at each corner, the worst slack of the port
# paths, and the number of timed endpoints.
set report [open $::env(HANDOFF_SDC_REPORT) w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach check {max min} name {setup hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    puts $report [format "%s_wns_%s %.3f" $name $corner $wns]
    puts $report [format "%s_tns_%s %.3f" $name $corner $tns]
  }
}

proc port_slack {check args} {
  set ends [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return INF
  }
  format %.3f [get_property [lindex $ends 0] slack]
}
foreach check {max min} name {setup hold} {
  puts $report "${name}_from_inputs [port_slack $check -from [all_inputs -no_clocks]]"
  puts $report "${name}_to_outputs [port_slack $check -to [all_outputs]]"
}

set timed_setup 0
set timed_hold 0
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] ne "INF"} {
    incr timed_setup
  }
  if {[get_property $pin slack_min] ne "INF"} {
    incr timed_hold
  }
}
puts $report "timed_endpoints_setup $timed_setup"
puts $report "timed_endpoints_hold $timed_hold"
close $report
verdict "timing $level $mode ($kind)" [expr {$timed_setup > 0 && $timed_hold > 0}] \
  "$timed_setup endpoints timed for setup, $timed_hold for hold"
exit $failures
