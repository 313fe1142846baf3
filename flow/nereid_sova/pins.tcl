# Pins of nereid_sova

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

proc port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 946 "Port $name is missing."
  }
  return $name
}

# Nearest track of a layer, in microns
proc on_track { layer_name across position } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if { $across == "y" } {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set origin [lindex $lines 0]
  set step [expr { [lindex $lines 1] - $origin }]
  set index [expr { round(($position * $dbu - $origin) / double($step)) }]
  set index [expr { max(0, min($index, [llength $lines] - 1)) }]
  return [expr { double($origin + $index * $step) / $dbu }]
}

# Bus twins, west to east. The two buses share 128 bit slices: slice i
# holds bit i of every chunk of both buses, sample bus first, chunk 0
# first. The valid and sync bits sit between slices 63 and 64, where the
# grid control that they feed is nearest to every slice.
set twins {}
for {set slice 0} {$slice < 128} {incr slice} {
  if { $slice == 64 } {
    foreach name {smp_%s_valid smp_%s_sync rel_%s_valid} {
      lappend twins [list [port [format $name in]] [port [format $name out]]]
    }
  }
  foreach bus {smp rel} {
    for {set chunk 0} {$chunk < 5} {incr chunk} {
      set bit [expr { 128 * $chunk + $slice }]
      lappend twins [list [port "${bus}_in_data\[$bit\]"] [port "${bus}_out_data\[$bit\]"]]
    }
  }
}

# M4 can leave the west and east edges only between tiles, since a tile
# blocks M1 to M5. A pin within this distance of a tile goes on M6.
set clearance 0.5
set tile_spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sova_tile" } {
    continue
  }
  set box [$inst getBBox]
  lappend tile_spans [list [expr { double([$box yMin]) / $dbu - $clearance }] \
    [expr { double([$box yMax]) / $dbu + $clearance }]]
}

proc inside { y spans } {
  foreach span $spans {
    lassign $span low high
    if { $y > $low && $y < $high } {
      return 1
    }
  }
  return 0
}

# Over a tile the via stacks from the M8 straps down to the tile's M5
# straps block M6 across the width of each M8 strap, so M6 pins stay out
# of those bands. The M8 straps of both rails repeat every half pitch,
# and the offset is that of the first strap's centre.
# An M6 wire's centre stays a half strap, the M6 spacing of 32 nm and a
# half wire width of 16 nm from a strap's centre; 0.1 um leaves a track step.
set band_clearance 0.1
set m8_half [expr { $::env(TOP_M8_PITCH) / 2.0 }]
set m8_reach [expr { $::env(TOP_M8_WIDTH) / 2.0 + $band_clearance }]
set m8_bands {}
for {set y $::env(TOP_M8_OFFSET)} {$y < $die_height} {set y [expr { $y + $m8_half }]} {
  lappend m8_bands [list [expr { $y - $m8_reach }] [expr { $y + $m8_reach }]]
}

# Free stretches of the edge, in steps of 10 nm, leaving the corners free
set corner 1.0
set grain 0.01
set free {}
for {set y $corner} {$y < $die_height - $corner} {set y [expr { $y + $grain }]} {
  if { ![inside $y $tile_spans] || ![inside $y $m8_bands] } {
    lappend free $y
  }
}

# Spread the twins evenly over the free stretches
set share [expr { double([llength $free]) / [llength $twins] }]
set plan {}
set index 0
foreach twin $twins {
  lassign $twin west east
  set y [lindex $free [expr { int(($index + 0.5) * $share) }]]
  if { [inside $y $tile_spans] } {
    set layer M6
  } else {
    set layer M4
  }
  set y [on_track $layer y $y]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -force_to_die_boundary
  lappend plan [list $west $east $layer $y]
  incr index
}
set spacing [expr { $share * $grain }]

# North edge: clk on M7 above the middle of the spine, the core reset
# beside it, APB to the west and scan to the east.
set middle [expr { $die_width / 2 }]
set pitch 0.48
place_pin -pin_name [port clk] -layer M7 -location [list [on_track M7 x $middle] $die_height] \
  -force_to_die_boundary
place_pin -pin_name [port rst_n] -layer M5 \
  -location [list [on_track M5 x [expr { $middle - 2.0 }]] $die_height] -force_to_die_boundary

set apb {pclk presetn apb_sel apb_enable apb_write apb_ready apb_slverr}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend apb "apb_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend apb "apb_wdata\[$bit\]" "apb_rdata\[$bit\]"
}
set x [expr { $middle - 4.0 }]
foreach name $apb {
  place_pin -pin_name [port $name] -layer M5 -location [list [on_track M5 x $x] $die_height] \
    -force_to_die_boundary
  set x [expr { $x - $pitch }]
}

set scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr { $middle + 4.0 }]
foreach name $scan {
  place_pin -pin_name [port $name] -layer M5 -location [list [on_track M5 x $x] $die_height] \
    -force_to_die_boundary
  set x [expr { $x + $pitch }]
}

# Every port must have a pin by now
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 947 "Port [$bterm getName] has no pin."
  }
}

# The plan of the bus twins goes next to the reports, one row per twin
set plan_file [open $::env(REPORTS_DIR)/pin_twins.csv w]
puts $plan_file "west,east,layer,offset_um"
foreach row $plan {
  puts $plan_file [join [list {*}[lrange $row 0 2] [format %.3f [lindex $row 3]]] ,]
}
close $plan_file
set m4_count [llength [lsearch -all -index 2 $plan M4]]
puts "Bus pins: [llength $plan] twins, $m4_count on M4 and [expr { [llength $plan] - $m4_count }] on M6,\
  [format %.3f $spacing] um apart on the free stretches"
