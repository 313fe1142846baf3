# Setup repair on the legal placement, in the function mode

# The flow's constraints leave scan_en free so that later steps repair hold
# on the shift paths. That also times scan_en to every SE pin at the
# functional period, a path that sign-off holds constant in both modes and
# that would take the whole repair. Setup is repaired with scan_en at 0, as
# in the function mode, and scan_en is set free again afterwards.
set_case_analysis 0 [get_ports scan_en]

# The detailed placement step does not set the cells that the flow keeps
# out, so repair would take them.
set_dont_use $::env(DONT_USE_CELLS)

# Buffers that the first round puts over a macro move to the nearest row
# when they are legalized, often far from where they were sized, so a
# second round sizes them for their legal places.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  detailed_placement
}
check_placement

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
