# Abstract views of a placed level: the LEF, or the Liberty of one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# write_timing_model counts the driving cell of the clock port into every arc,
# so the views are written from a copy of the constraints without one.
set source [open $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).sdc]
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
read_sdc $copy_file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
} else {
  set corner [lindex $::env(CORNERS) 0]
  write_timing_model -corner $corner -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
}
