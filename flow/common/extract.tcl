# Extracted wires of a routed level, for its abstract views

# The views are timed on the open extractor's SPEF, the one that sign-off
# times the layout on, since the place-and-route tool's own extraction
# read up to 11% more capacitance on some nets.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance
# The technology LEF gives the cuts no resistance, which the extractor
# takes as none at all. They get the platform's values, in ohms a cut.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]]
close $rc
if {[llength $vias] == 0} {
  error "extract: the platform's setRC.tcl gives no via resistance"
}
foreach {line layer kohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
