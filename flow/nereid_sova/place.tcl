# Setup repair on the legal placement, in the function mode

# The stage reads the floorplan's constraints, which know nothing of the
# lockup latch that the stitch added.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# The flow's constraints leave scan_en free so that later steps repair hold
# on the shift paths. That also times scan_en to every SE pin at the
# functional period, a path that sign-off holds constant in both modes and
# that would take the whole repair. Setup is repaired with scan_en at 0, as
# in the function mode, and scan_en is set free again afterwards.
set_case_analysis 0 [get_ports scan_en]

# The detailed placement step does not set the cells that the flow keeps
# out, so repair would take them.
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
# Every port of the APB, scan and reset groups that meets logic gets a
# buffer of its own. The bus ports meet their stage flops or one gate each
# and stay wire, and the clock ports get their trees later.
set block [ord::get_db_block]
set port_cell $::env(TOP_PORT_BUFFER_CELL)
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" || $name in {clk pclk} ||
       [regexp {^(smp|rel)_} $name] } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(SDF|BUF)} [[[$iterm getInst] getMaster] getName]] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  incr port_buffers
  if { [$bterm getIoType] == "INPUT" } {
    insert_buffer -net [$net getName] -buffer_cell $port_cell \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  } else {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_cell \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  }
}
puts "Port buffers: $port_buffers ports meet logic and got one"
detailed_placement

# Long wires get repeaters first. The scan ports sit on the north edge, so
# the scan_out nets of the south tiles cross the whole die, and the
# placement's repair leaves them alone because outputs have no slew limit.
# Bus port nets are about 100 um and stay wire.
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)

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
