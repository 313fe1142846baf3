# Clock chains and timing repair on the routed and filled top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_chains.tcl]

# Extracted wires are much faster than the estimates on the wire-heavy
# register trees and hardly faster on the chains of cells, so the chains
# are set again here, with a detailed route after each round.
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}

proc route_changes { name } {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${name}_drc.rpt -verbose 1
  extract
}

proc function_slacks {} {
  set_case_analysis 0 [get_ports scan_en]
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
  }
  unset_case_analysis [get_ports scan_en]
  return $slacks
}

remove_fillers
extract
utl::info FLW 980 "eco: routed slacks [function_slacks] (setup and hold by corner, scan_en at 0)"

set rounds 8
for {set round 1} {$round <= $rounds} {incr round} {
  global_route -start_incremental
  set result [chain_round 0]
  puts [round_line $round $result]
  if { [lindex $result end] == 0 } {
    global_route -end_incremental
    break
  }
  route_changes chains_$round
}
set report [open $::env(REPORTS_DIR)/clock_balance_routed.rpt w]
puts $report [format "%-52s %6s %9s" sink chain "error_ps"]
puts [round_line [incr round] [chain_round 1 $report]]
close $report

# Setup, then hold, both with scan_en at 0, for the reasons given behind
# the tree
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 50
unset_case_analysis [get_ports scan_en]
route_changes repair
utl::info FLW 981 "eco: repaired slacks [function_slacks] (setup and hold by corner, scan_en at 0)"

# Surplus hold buffers on the bus inputs come out again. A trimmed port that
# the routed wires leave under the hold margin goes back to the repair.
source [file join [file dirname [info script]] hold_ports.tcl]
global_route -start_incremental
set trimmed [trim_bus_hold $::env(TOP_TRIM_HOLD_KEEP)]
if { [llength $trimmed] > 0 } {
  route_changes trim
  set_case_analysis 0 [get_ports scan_en]
  set short 0
  foreach port $trimmed {
    if { [get_property [get_ports $port] slack_min] < $::env(TOP_ECO_HOLD_MARGIN) } {
      incr short
    }
  }
  if { $short > 0 } {
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 50
    route_changes trim_repair
  }
  unset_case_analysis [get_ports scan_en]
  utl::info FLW 982 "eco: $short trimmed ports under the hold margin; slacks [function_slacks] (setup and hold by corner, scan_en at 0)"
} else {
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
