# Top scan segments, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { double([$die xCenter]) / $dbu }]

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [string match BUF* $master] } {
      set iterm [$inst findITerm A]
    } else {
      utl::error FLW 960 "stitch: clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
}

proc location_um { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$box xCenter]) / $dbu }] [expr { double([$box yCenter]) / $dbu }]]
}

# Scan units by clock domain. A synchronizer's first stage and its second
# stage form one unit, so that the first stage feeds nothing but its own
# second stage and never ends a chain.
set units [dict create clk {} pclk {}]
set seconds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(.*)first_stage} $name -> prefix] } {
    dict set seconds $prefix $inst
  }
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] } {
    continue
  }
  if { ![string match SDFH* $master] } {
    utl::error FLW 961 "stitch: [$inst getName] is a falling-edge scan flop ($master)"
  }
  incr flops
  set name [$inst getName]
  if { [regexp {^(.*)sync_out} $name -> prefix] && [dict exists $seconds $prefix] } {
    continue
  }
  set members [list $inst]
  if { [regexp {^(.*)first_stage} $name -> prefix] } {
    set partner [$block findInst [regsub {first_stage} $name sync_out]]
    if { $partner == "NULL" } {
      utl::error FLW 962 "stitch: no second stage beside $name"
    }
    lappend members $partner
  }
  set domain [clock_port [$inst findITerm CLK]]
  if { ![dict exists $units $domain] } {
    utl::error FLW 963 "stitch: $name is clocked from '$domain'"
  }
  lassign [location_um $inst] x y
  dict lappend units $domain [list $x $y $members]
}

# Serpentine through strips of the given height, north to south, so that
# each hop is short
proc serpentine { units strip } {
  set by_strip [dict create]
  foreach unit $units {
    set index [expr { int(floor(-[lindex $unit 1] / $strip)) }]
    dict lappend by_strip $index $unit
  }
  set order {}
  set east 1
  foreach index [lsort -integer [dict keys $by_strip]] {
    if { $east } {
      lappend order {*}[lsort -real -index 0 [dict get $by_strip $index]]
    } else {
      lappend order {*}[lsort -real -decreasing -index 0 [dict get $by_strip $index]]
    }
    set east [expr { !$east }]
  }
  return $order
}
set strip 4.32

# Chain k enters tile k/2 at its scan_in pin 2(k%2) and passes the tile's
# chains 2(k%2) and 2(k%2)+1 that the RTL joins. Its top segment follows
# the tile, from the tile's scan_out pin 2(k%2)+1 to the scan_out port.
# Tiles 0 to 3 stand in the west column and 4 to 7 in the east one, row
# k/2 % 4 from the south.
set chains 16
set pclk_units [dict get $units pclk]
set pclk_x 0.0
foreach unit $pclk_units {
  set pclk_x [expr { $pclk_x + [lindex $unit 0] / [llength $pclk_units] }]
}
set pclk_chain [expr { $pclk_x < $middle ? 7 : 15 }]

# Port flops
# Each chain ends at a clk flop next to its scan_out port. At SS a tile's
# chain output comes about 220 ps after the top's mean clock edge, which
# leaves too little of the port's 40% of the period for the wire across the
# die. The chain that holds the pclk segment passes it between lockup
# latches, after its clk segment and ahead of its port flop.
proc port_location { name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { double([$box xCenter]) / $dbu }] [expr { double([$box yCenter]) / $dbu }]]
}

proc take_nearest { pool_name location } {
  upvar $pool_name pool
  lassign $location x y
  set best -1
  set best_distance 1e9
  set index 0
  foreach unit $pool {
    if { [llength [lindex $unit 2]] == 1 } {
      set distance [expr { abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if { $best < 0 } {
    utl::error FLW 968 "stitch: no clk flop is left for the port at $location"
  }
  set unit [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $unit
}

set pool [dict get $units clk]
set tail_units [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set tail_units $chain [take_nearest pool [port_location [format {scan_out[%d]} $chain]]]
}

# Equal top segments: the chain with the pclk segment takes fewer clk
# units, and the port flops count
set clk_units $pool
set pclk_flops 0
foreach unit $pclk_units {
  incr pclk_flops [llength [lindex $unit 2]]
}
set share [expr { double($flops) / $chains }]
set quota [dict create]
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr { $chain == $pclk_chain ? $pclk_flops + 1 : 1 }]
  set count [expr { int(round(($chain + 1) * $share)) - int(round($chain * $share)) - $left }]
  dict set quota $chain $count
}

# West chains take the units furthest west, then each side is cut into
# bands from the south
set west_quota 0
for {set chain 0} {$chain < 8} {incr chain} {
  incr west_quota [dict get $quota $chain]
}
set by_x [lsort -real -index 0 $clk_units]
set sides [list [lrange $by_x 0 [expr { $west_quota - 1 }]] [lrange $by_x $west_quota end]]
set segments [dict create]
foreach side {0 1} {
  set by_y [lsort -real -index 1 [lindex $sides $side]]
  set start 0
  for {set local 0} {$local < 8} {incr local} {
    set chain [expr { 8 * $side + $local }]
    set end [expr { $start + [dict get $quota $chain] - 1 }]
    if { $local == 7 } {
      set end [expr { [llength $by_y] - 1 }]
    }
    dict set segments $chain [lrange $by_y $start $end]
    set start [expr { $end + 1 }]
  }
}

# Tiles by number
set tiles [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sova_tile" && [regexp {(\d+)} [$inst getName] -> number] } {
    dict set tiles [scan $number %d] $inst
  }
}

# Lockup latches around the pclk segment. Each is open while its own clock
# is low, so the next flop takes the bit half a cycle after it left,
# whatever the two trees' latencies. scan_lockup_clk, on clk, leads the
# pclk segment and scan_lockup, on pclk, ends it.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set pclk_order [serpentine $pclk_units $strip]
proc lockup_latch { name clock inst } {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::latch_master $name]
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  $latch setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
  $latch setPlacementStatus PLACED
  return $latch
}
set ::latch_master $latch_master
set clk_latch [lockup_latch scan_lockup_clk clk [lindex [lindex $pclk_order 0] 2 0]]
set latch [lockup_latch scan_lockup pclk [lindex [lindex $pclk_order end] 2 end]]

# Stitch. SDFH has QN alone, so every flop inverts the bit it passes on.
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# Port behind an input pin, through the buffers and inverter pairs that
# timing-driven placement may have put on the port's net: the port, or
# the driver that stops the trace, and the count of inversions.
proc source_port { iterm } {
  set inversions 0
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return [list nothing $inversions]
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" } {
      return [list nothing $inversions]
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(CK)?INV} $master] } {
      incr inversions
    } elseif { ![string match BUF* $master] } {
      return [list "[$driver getName] ($master)" $inversions]
    }
    set iterm [$driver findITerm A]
  }
}

# The net on the driver of an output port, behind the buffers and inverter
# pairs that timing-driven placement may have put on it, and that driver
proc port_load { bterm } {
  set net [$bterm getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [list $net ""]
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Links a list of cells from a net, and gives the net that the last drives
proc link_cells { cells net chain position_name report } {
  upvar $position_name position
  foreach cell $cells {
    lassign $cell inst clock
    if { [$inst getMaster] == $::latch_master } {
      [$inst findITerm D] connect $net
      set net [output_net $inst Q]
    } else {
      set scan_in [$inst findITerm SI]
      if { [$scan_in getNet] != "NULL" } {
        utl::error FLW 965 "stitch: SI of [$inst getName] is already connected"
      }
      $scan_in connect $net
      set net [output_net $inst QN]
    }
    puts $report "$chain,$position,[$inst getName],$clock"
    incr position
  }
  return $net
}

set ::scan_nets 0
set report [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $report "chain,position,instance,clock"
set summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set tile [dict get $tiles [expr { $chain / 2 }]]
  set tile_in [$tile findITerm [format {scan_in[%d]} [expr { 2 * ($chain % 2) }]]]
  set tile_out [$tile findITerm [format {scan_out[%d]} [expr { 2 * ($chain % 2) + 1 }]]]
  set port [format {scan_in[%d]} $chain]
  lassign [source_port $tile_in] source inversions
  if { $source != $port || $inversions % 2 != 0 } {
    utl::error FLW 964 "stitch: [$tile getName] scan pin of chain $chain is driven from $source\
      through $inversions inverters, not from $port"
  }

  puts $report "$chain,0,[$tile getName],clk"
  set position 1

  # Tail: the clk segment, from its south end near the tile, on one chain
  # the pclk segment between its latches, and the port flop
  set out_port [$block findBTerm [format {scan_out[%d]} $chain]]
  lassign [port_load $out_port] out_net driver
  if { $driver != $tile_out } {
    set found [expr { $driver == "" ? "nothing" : "[[$driver getInst] getName]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])" }]
    utl::error FLW 967 "stitch: scan_out\[$chain\] is driven from $found, not from [$tile getName]/[[$tile_out getMTerm] getName]"
  }
  set tail {}
  foreach unit [lreverse [serpentine [dict get $segments $chain] $strip]] {
    foreach inst [lindex $unit 2] {
      lappend tail [list $inst clk]
    }
  }
  if { $chain == $pclk_chain } {
    lappend tail [list $clk_latch clk]
    foreach unit $pclk_order {
      foreach inst [lindex $unit 2] {
        lappend tail [list $inst pclk]
      }
    }
    lappend tail [list $latch pclk]
  }
  lappend tail [list [lindex [dict get $tail_units $chain] 2 0] clk]
  $tile_out disconnect
  set tile_net [odb::dbNet_create $block "scan_net_[incr ::scan_nets]"]
  $tile_out connect $tile_net
  set end_net [link_cells $tail $tile_net $chain position $report]

  # The loads of the old port net move to the last flop's output
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $end_net
  }
  foreach bterm [$out_net getBTerms] {
    $bterm connect $end_net
  }
  odb::dbNet_destroy $out_net
  lappend summary [list $chain [$tile getName] [$tile_out getMTerm] [llength $tail]]
}
close $report

# Every scan input must be driven now
set open 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if { $scan_in != "NULL" && [$scan_in getNet] == "NULL" } {
    incr open
  }
}
if { $open > 0 } {
  utl::error FLW 966 "stitch: $open scan inputs are left open"
}

puts "Top scan segments"
foreach row $summary {
  lassign $row chain tile mterm count
  puts [format "  chain %2d  %4d top cells behind %s/%s" $chain $count $tile [$mterm getName]]
}
puts "  pclk segment of $pclk_flops flops between scan_lockup_clk and scan_lockup in chain $pclk_chain"

global_connect

# The latch and the new nets are bound by the constraints only once they
# are read again, from the flow's copy of the source file.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
