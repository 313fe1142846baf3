# Release 1.2: hold at FF of the trimmed bus inputs, on the ECO's final layout
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco2_common.tcl]
eco2_read_layout $::env(ECO_FINAL_DEF)
eco2_parasitics $::env(ECO_SPEF)
eco2_constraints

fconfigure stdout -buffering line
set file [open $::env(ECO_PLAN)]
set planned [dict create]
foreach line [split [read $file] \n] {
  if { $line eq "" || [string match #* $line] || [string match port\t* $line] } {
    continue
  }
  lassign [split $line \t] port hold name master delay left
  dict set planned $port [list $hold $left]
}
close $file

# Every trimmed port must keep ECO_HOLD_FLOOR ps of hold at FF, and no
# other hold check may fail.
set floor $::env(ECO_HOLD_FLOOR)
set report [open $::env(ECO_HOLD_REPORT) w]
puts $report [join {port hold_before_ps planned_ps hold_after_ps} \t]
set short {}
set worst {}
dict for {port values} $planned {
  lassign $values before left
  set after [eco2_hold $port]
  puts $report [join [list $port $before $left [format %.2f $after]] \t]
  if { $after < $floor } {
    lappend short "$port ([format %.2f $after] ps)"
  }
  if { $worst eq {} || $after < [lindex $worst 1] } {
    set worst [list $port $after]
  }
}
close $report
set status 0
if { [llength $short] == 0 } {
  puts [format "PASS eco2 hold: %d trimmed ports keep %s ps or more at FF, worst %.2f ps on %s" \
    [dict size $planned] $floor [lindex $worst 1] [lindex $worst 0]]
} else {
  puts "FAIL eco2 hold: [llength $short] of [dict size $planned] trimmed ports under $floor ps at FF, among them [join [lrange $short 0 4] {, }]"
  set status 1
}
set worst_hold [worst_slack -min]
if { $worst_hold >= 0 } {
  puts [format "PASS eco2 hold: worst hold at FF in func %.2f ps" $worst_hold]
} else {
  puts [format "FAIL eco2 hold: worst hold at FF in func %.2f ps" $worst_hold]
  set status 1
}
exit $status
