# Power grid of nereid_sova

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails in the rows, M5 straps over the spine, the SRAMs and
# the north strip, and the M8 and M9 mesh over everything. M6 and M7 stay
# free for the buses and the clock trunk.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3

# Each rail of the mesh has one strap per half pitch, so the bands that
# the via stacks take on M6 and M7 are evenly spaced. pins.tcl keeps the
# M6 bus pins out of those bands.
set m8_pitch $::env(TOP_M8_PITCH)
set m8_width $::env(TOP_M8_WIDTH)
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr { $m8_pitch / 2 - $m8_width }] -offset $::env(TOP_M8_OFFSET)
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_M9_WIDTH) -pitch $::env(TOP_M9_PITCH) \
  -spacing [expr { $::env(TOP_M9_PITCH) / 2 - $::env(TOP_M9_WIDTH) }] -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stack's V6 cuts need 45 nm of space and its V7 cuts 46 nm, which a
# cut pitch of 78 nm gives. The V8 arrays fail the GDS wire check unless
# their cuts stand 114 nm apart.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M5 straps are their supply pins, reached from M8
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {sova_tile} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078

# SRAMs: M4 supply pins, reached from the core M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
