# Netlist and placement parasitics of one placed level, for the checks that read both levels

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(EXPORT_DEF)

# Standard cells and SRAMs only. A tile is a LEF macro here, and its own
# export stands in for it in the flat checks, so its views are not read.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *sova_tile* [file tail $lib]]} {
      continue
    }
    read_liberty -corner $corner $lib
  }
}

# One file a corner, named LEVEL_CORNER.spef
source $::env(PLATFORM_DIR)/setRC.tcl
set out_dir $::env(EXPORT_DIR)
file mkdir $out_dir
write_verilog $out_dir/$::env(DESIGN_NAME).v
estimate_parasitics -placement -spef_file $out_dir/$::env(DESIGN_NAME).spef

foreach corner $::env(CORNERS) {
  if {![file exists $out_dir/$::env(DESIGN_NAME)_$corner.spef]} {
    error "export: no parasitics written for corner $corner"
  }
}
