# Timing ECO on the routed and filled database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Timing on extracted wires
# The timer takes extracted wires only from a SPEF, so each extraction is
# written and read back.
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
eco_extract

proc eco_slacks {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  list $setup [worst_slack -min]
}

lassign [eco_slacks] setup hold
utl::info FLW 950 [format "eco: routed setup %.1f ps (scan_en at 0), hold %.1f ps" $setup $hold]

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
if {$setup < $setup_margin || $hold < $hold_margin} {
  # Room for new cells
  remove_fillers
  global_route -start_incremental

  # Setup in the function mode, then hold with scan_en free, as after the
  # tree. Only what misses is repaired, because a setup repair also resizes
  # cells on paths that met.
  if {$setup < $setup_margin} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports scan_en]
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement

  # Reroute what moved
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  eco_extract
  lassign [eco_slacks] setup hold
  utl::info FLW 951 [format "eco: after repair setup %.1f ps, hold %.1f ps" $setup $hold]
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
