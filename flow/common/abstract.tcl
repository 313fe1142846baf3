# Abstract views of a level: the LEF, or the Liberty of one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# Timing settings of the view sessions
# The views must time gates whose inputs share a net as sign-off does, and
# the clock arrival that the constraints measure depends on it too.
source $::env(PNR_VIEW_SETTINGS_TCL)

# Constraints
# write_timing_model counts the driving cell of the clock port into every arc,
# so the views are written from a copy of the original constraints without
# one. Behind the tree the port delays count from the mean clock arrival.
set source [open $::env(RESULTS_DIR)/1_2_yosys.sdc]
set copy_file $::env(OBJECTS_DIR)/abstract_$::env(VIEW_KIND)_[lindex $::env(CORNERS) 0].sdc
set copy [open $copy_file w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
utl::info FLW 930 "abstract: $dropped set_driving_cell lines left out"

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built [expr {[llength [get_cells -hierarchical clkbuf_*]] > 0}]
source $copy_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
utl::info FLW 931 "abstract: stage $::env(ABSTRACT_STAGE), clock tree $::clock_tree_built, routed $routed"

# Asynchronous inputs
# A reset pin enters a synchronizer, and the constraints bound it only by a
# maximum delay without clock latency and cut its hold check with -to. A
# Liberty arc can say neither, and the view writer leaves out exceptions
# with -to, so it made setup and hold arcs of such paths against the clocks
# (hold 530 ps and more on the top's resets), which no register of the level
# has. A false path from each input named in ABSTRACT_ASYNC_INPUTS, which
# the writer keeps, leaves them without arcs in the views; the integration
# notes give their bound. Disabling the ports' timing did not: the writer
# still made the arcs.
if {[info exists ::env(ABSTRACT_ASYNC_INPUTS)] && [llength $::env(ABSTRACT_ASYNC_INPUTS)] > 0} {
  set async_ports [get_ports -quiet $::env(ABSTRACT_ASYNC_INPUTS)]
  if {[llength $async_ports] != [llength $::env(ABSTRACT_ASYNC_INPUTS)]} {
    utl::error FLW 933 "abstract: ABSTRACT_ASYNC_INPUTS names $::env(ABSTRACT_ASYNC_INPUTS), of which [llength $async_ports] are ports"
  }
  set_false_path -from $async_ports
  utl::info FLW 932 "abstract: no arcs from [join $::env(ABSTRACT_ASYNC_INPUTS) {, }]"
}

set name $::env(DESIGN_NAME)
if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
} else {
  set corner [lindex $::env(CORNERS) 0]
  write_timing_model -corner $corner -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
}
