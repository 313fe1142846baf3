# Scan flops in place of plain ones, with the constraints read again

source $::env(FLOW_COMMON)/scan_swap.tcl

# The swap rebuilds every flop, and an exception that names a flop goes
# with the old instance, so the clock crossings would be timed as paths of
# one clock from here on. Reading the constraints again binds them to the
# new flops before the floorplan writes its SDC.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Settings of the place-and-route tool that the top needs, kept in the
# database for every later stage. Among them, repairs must not buffer the
# bus and window nets over the tiles against crosstalk, which no limit asks
# for and which took 12,000 buffers at the first global route.
source $::env(PNR_SETTINGS_TCL)
