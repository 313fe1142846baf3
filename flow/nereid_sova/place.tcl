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
# Every port of the APB, scan and reset groups gets a buffer of its own,
# also one that meets only flops, because later repairs may put logic on
# its net. The bus ports meet their stage flops or one gate each and stay
# wire, and the clock ports get their trees later.
set block [ord::get_db_block]
set port_cell $::env(TOP_PORT_BUFFER_CELL)
set port_buffers 0
set port_buffer_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" || $name in {clk pclk} ||
       [regexp {^(smp|rel)_} $name] } {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    continue
  }
  incr port_buffers
  if { [$bterm getIoType] == "INPUT" } {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_cell \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
  } else {
    set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_cell \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
  }
  lappend port_buffer_cells $buffer
}
puts "Port buffers: $port_buffers ports got one"

# Scan output lines
# The last flops of the south chains are up to 400 um from their scan_out
# ports on the north edge. The placement's repair strings small inverters
# along such a net at about 0.6 ps/um at SS, so each line gets a chain of
# large buffers instead, first across to the port's x and then north, at a
# fixed spacing. The chains are kept as placed.
proc pin_location { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { double([$box xCenter]) / $dbu }] [expr { double([$box yCenter]) / $dbu }]]
}

set line_cell $::env(TOP_SCAN_OUT_CELL)
set line_spacing $::env(TOP_SCAN_OUT_SPACING)
set line_cells {}
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set load [$port_buffer findITerm A]

  # Timing-driven placement may have put buffers and inverter pairs on the
  # line already. They go, and the port buffer meets the net of the last
  # cell that drives other loads too, mostly the last flop.
  set passed {}
  set inversions 0
  set net [$load getNet]
  while { 1 } {
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source $iterm
      }
    }
    if { $source == "" } {
      utl::error FLW 948 "scan output line: [$bterm getName] has no driver"
    }
    set master [[[$source getInst] getMaster] getName]
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      break
    }
    if { [llength [$net getITerms]] != 2 } {
      break
    }
    if { [regexp {^(CK)?INV} $master] } {
      incr inversions
    }
    lappend passed [$source getInst]
    set net [[[$source getInst] findITerm A] getNet]
  }
  if { $inversions % 2 != 0 } {
    utl::error FLW 952 "scan output line: [$bterm getName] passes $inversions inverters"
  }
  if { [llength $passed] > 0 } {
    $load disconnect
    foreach inst $passed {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    $load connect $net
  }
  lassign [pin_location $source] x0 y0
  lassign [pin_location $load] x1 y1
  set across [expr { abs($x1 - $x0) }]
  set length [expr { $across + abs($y1 - $y0) }]
  set stages [expr { int(floor($length / $line_spacing)) }]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set distance [expr { $stage * $line_spacing - $line_spacing / 2.0 }]
    if { $distance <= $across } {
      set x [expr { $x0 + ($x1 > $x0 ? $distance : -$distance) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across) }]
    }
    set buffer [insert_buffer -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
      -buffer_cell $line_cell -location [list $x $y] -buffer_name scan_line -net_name scan_line_net]
    lappend line_cells $buffer
    set load [[$block findInst [get_full_name $buffer]] findITerm A]
  }
}
puts "Scan output lines: [llength $line_cells] buffers"

# The setup repair takes out buffers that it finds of no use, port buffers
# too, so they and the scan output lines are kept as placed.
set_dont_touch [concat $port_buffer_cells $line_cells]
detailed_placement

# Long wires get repeaters first. The scan ports sit on the north edge, so
# the scan nets of the south chains cross most of the die, and the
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
