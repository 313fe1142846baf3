# Setup and hold between two abutted copies of the macro, read from its view, one corner a run

fconfigure stdout -buffering line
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

proc stop {reason} {
  puts "FAIL copy inputs $::corner: $reason"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    set given [expr {[info exists ::env($name)] ? " ($::env($name))" : ""}]
    stop "$name$given is not set, or its file is missing or empty"
  }
  return $::env($name)
}

set corner $::env(COPY_CORNER)
set view [input_file COPY_VIEW]
set pair [input_file COPY_PAIR]
set sdc [input_file COPY_SDC]
set arrival $::env(COPY_ARRIVAL)
set expected $::env(COPY_CONNECTIONS)
set report_file $::env(COPY_REPORT)
if {![string is double -strict $arrival] || $arrival < 0} {
  stop "COPY_ARRIVAL is $arrival, not a difference in ps of 0 or more"
}
if {![string is integer -strict $expected] || $expected <= 0} {
  stop "COPY_CONNECTIONS is $expected, not a count"
}
puts "Copy-to-copy timing, $corner corner: [file tail $view], $pair"

# Clock settings of the constraints
set source [open $sdc]
set text [read $source]
close $source
set patterns {
  period {^\s*set macro_clk_period\s+([0-9.]+)\s*$}
  setup_uncertainty {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks clk\]\s*$}
  hold_uncertainty {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks clk\]\s*$}
  early_derate {^\s*set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)\s*$}
  late_derate {^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$}
}
foreach {name pattern} $patterns {
  set found [regexp -all -inline -line $pattern $text]
  if {[llength $found] != 2} {
    stop "[expr {[llength $found] / 2}] lines of $sdc give $name, one expected"
  }
  set $name [lindex $found 1]
}
puts "clk period $period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold,\
  cell derates $early_derate early and $late_derate late, clock pin transition 20 ps"

# Two copies
read_liberty $view
read_verilog $pair
link_design nereid_sova_pair
set copies [get_cells -filter "ref_name == nereid_sova" *]
if {[lsort [lmap copy $copies {get_full_name $copy}]] ne {copy_east copy_west}} {
  stop "the pair has [llength $copies] copies of nereid_sova, copy_west and copy_east expected"
}

# One clock a copy
# Clocks are propagated, so the view's arcs count from each copy's clk pin.
# With ideal clocks the timer takes the macro's own clock insertion out of
# those arcs, min on one side and max on the other, and setup read 117.7 ps
# better at SS.
foreach side {west east} {
  create_clock -name clk_$side -period $period [get_ports clk_$side]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_input_transition 20 [get_ports {clk_west clk_east}]
set_propagated_clock [all_clocks]

# The view's delay arcs carry no derate and its setup and hold arcs carry
# the macro's own, so the level above derates the delay arcs alone.
set_timing_derate -early -cell_delay $early_derate
set_timing_derate -late -cell_delay $late_derate

# Receiving pins and their drivers
set receivers {}
set wrong {}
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
  dict set receivers $name copy_west/$partner
}
set detail "[dict size $receivers] bus inputs of copy_east driven by their partners of copy_west, $expected expected"
if {[llength $wrong] > 0} {
  append detail ", [llength $wrong] not, such as [lindex $wrong 0]"
}
verdict "copy connections $corner" [expr {[dict size $receivers] == $expected && [llength $wrong] == 0}] $detail

# Cases
# The difference is set as source latency: the receiving copy's clock late
# by the difference, or the sending copy's clock late by it, which is the
# receiving one early.
set cases [list \
  [list "same edge" 0 0] \
  [list "east clock $arrival ps later" 0 $arrival] \
  [list "east clock $arrival ps earlier" $arrival 0]]
set results {}
foreach case $cases {
  lassign $case label west_latency east_latency
  set_clock_latency -source $west_latency [get_clocks clk_west]
  set_clock_latency -source $east_latency [get_clocks clk_east]
  foreach {check property} {setup slack_max hold slack_min} {
    set slacks {}
    dict for {pin driver} $receivers {
      set slack [get_property [get_pins $pin] $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend slacks [list $slack $driver $pin]
      }
    }
    set slacks [lsort -real -index 0 $slacks]
    dict set results $label $check $slacks
    if {[llength $slacks] == 0} {
      verdict "copy $check $corner, $label" 0 "no receiving pin timed"
      continue
    }
    lassign [lindex $slacks 0] worst driver pin
    set detail [format "%d of %d receiving pins timed, worst %.1f ps (%s to %s)" [llength $slacks] $expected $worst $driver $pin]
    verdict "copy $check $corner, $label" [expr {[llength $slacks] == $expected && $worst >= 0}] $detail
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
lassign $margins earlier later
puts "margin $corner: the east clock may arrive up to $later ps later (hold) and $earlier ps earlier (setup)"

# Report
set report [open $report_file w]
puts $report "Copy-to-copy timing of nereid_sova, $corner corner"
puts $report "View $view, pair $pair"
puts $report "clk $period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold,\
  cell derates $early_derate and $late_derate, 20 ps on the clock pins, clocks propagated\n"
puts $report [format "%-28s %-6s %6s %10s  %s" case check timed "worst ps" "pin pair"]
dict for {label checks} $results {
  dict for {check slacks} $checks {
    if {[llength $slacks] == 0} {
      puts $report [format "%-28s %-6s %6d %10s  %s" $label $check 0 - -]
      continue
    }
    lassign [lindex $slacks 0] worst driver pin
    puts $report [format "%-28s %-6s %6d %10.1f  %s to %s" $label $check [llength $slacks] $worst $driver $pin]
  }
}
puts $report "\nAt the same edge the east clock may arrive up to $later ps later (hold) and $earlier ps earlier (setup)."
foreach check {setup hold} {
  puts $report "\nWorst $check at the same edge"
  foreach entry [lrange [dict get $same $check] 0 9] {
    lassign $entry slack driver pin
    puts $report [format "  %8.1f ps  %s to %s" $slack $driver $pin]
  }
}
close $report
puts "report: $report_file"

if {$failures > 0} {
  exit 1
}
