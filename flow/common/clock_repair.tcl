# Timing repair behind the clock tree

# Port budgets follow the tree
# The constraints place the port delays at the mean clock arrival of the
# registers, which exists only once the tree is built. The stage files of
# the flow hold the delays as plain numbers, so the original file is read.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Setup in the function mode
# With scan_en free, the paths from scan_en to every SE pin are timed at the
# functional period. Sign-off holds scan_en constant in both modes, so setup
# is repaired with scan_en at 0 to keep those paths out of the repair.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]

# scan_en tree
# The setup repair above took the scan_en buffers, whose paths it did not
# see, down to their smallest sizes. With the function paths met, a second
# round with scan_en free has only the scan_en tree left to mend, so the
# later stages, which repair with scan_en free, are not swamped by it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Hold at both corners, with scan_en free so the shift paths are repaired too
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
unset_case_analysis [get_ports scan_en]
