# Setup and hold repair on the global routes

# As behind the tree, with scan_en at 0 for both, and the nets that the
# repair touches routed again
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 50
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

set report [open $::env(REPORTS_DIR)/grt_repair.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-24s %.1f" "setup_wns_ps $corner" [worst_slack -max -scene $corner]]
  puts $report [format "%-24s %.1f" "setup_tns_ps $corner" [total_negative_slack -max -scene $corner]]
  puts $report [format "%-24s %.1f" "hold_wns_ps $corner" [worst_slack -min -scene $corner]]
}
close $report
unset_case_analysis [get_ports scan_en]
