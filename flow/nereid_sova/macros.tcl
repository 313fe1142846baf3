# Tiles and SRAMs of nereid_sova, with their keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# Macros by master, keyed by the tile number in their instance name. Every
# tile, window SRAM and collector SRAM is named after its tile, for example
# g_tile[3].u_tile and g_tile[3].u_sram_win.u_ram.
proc macros_by_tile { master_name } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    if { ![regexp {(\d+)} [$inst getName] -> number] } {
      utl::error FLW 942 "No tile number in [$inst getName]."
    }
    scan $number %d number
    if { [dict exists $found $number] } {
      utl::error FLW 943 "Two $master_name instances for tile $number."
    }
    dict set found $number $inst
  }
  if { [lsort -integer [dict keys $found]] != {0 1 2 3 4 5 6 7} } {
    utl::error FLW 944 "Expected $master_name for tiles 0 to 7, found [dict keys $found]."
  }
  return $found
}

set tiles [macros_by_tile sova_tile]
set windows [macros_by_tile fakeram7_64x256]
set collectors [macros_by_tile fakeram7_128x64]

proc size_um { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}

lassign [size_um [dict get $tiles 0]] tile_width tile_height
lassign [size_um [dict get $windows 0]] window_width window_height
lassign [size_um [dict get $collectors 0]] collector_width collector_height
set gap $::env(TOP_SRAM_GAP)
set channel $::env(TOP_CHANNEL)
set row_pitch [expr { $tile_height + $channel }]
set stack_height [expr { $window_height + $gap + $collector_height }]

# Tiles 0 to 3 fill the west column and 4 to 7 the east one, tile 0 and
# tile 4 in the south row. East tiles are mirrored so that the pins of
# every tile face the spine. Each tile's SRAMs stand beside it with their
# pins toward the middle of the spine, and the stack is centred on the
# tile row so that spine logic fits above and below it.
dict for {number tile} $tiles {
  set row [expr { $number % 4 }]
  set east [expr { $number >= 4 }]
  set y [expr { $row * $row_pitch }]
  set collector_y [expr { $y + ($tile_height - $stack_height) / 2 }]
  set window_y [expr { $collector_y + $collector_height + $gap }]
  if { $east } {
    set tile_x [expr { $die_width - $tile_width }]
    set window_x [expr { $tile_x - $gap - $window_width }]
    set collector_x $window_x
    set tile_orient MY
    set sram_orient R0
  } else {
    set tile_x 0
    set window_x [expr { $tile_width + $gap }]
    set collector_x [expr { $window_x + $window_width - $collector_width }]
    set tile_orient R0
    set sram_orient MY
  }
  place_macro -macro_name [$tile getName] -location [list $tile_x $y] -orientation $tile_orient
  place_macro -macro_name [[dict get $windows $number] getName] \
    -location [list $window_x $window_y] -orientation $sram_orient
  place_macro -macro_name [[dict get $collectors $number] getName] \
    -location [list $collector_x $collector_y] -orientation $sram_orient
}

# Fix the macros and list where the snapping to tracks put them
proc bbox_um { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

puts "Macro placement"
foreach number [lsort -integer [dict keys $tiles]] {
  foreach group [list $tiles $windows $collectors] {
    set inst [dict get $group $number]
    $inst setPlacementStatus FIRM
    puts [format "  %-28s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      {*}[bbox_um $inst]]
  }
}

# Keep-outs: no cell lands in the channels between tile rows, in the gap
# between a tile and its SRAMs, or between the two SRAMs of a stack. The
# rows under each keep-out are cut as well, because tapcell cuts rows
# only around macros and would fill the channels with taps and endcaps.
proc keep_out { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lx [expr { round($x1 * $dbu) }]
  set ly [expr { round($y1 * $dbu) }]
  set ux [expr { round($x2 * $dbu) }]
  set uy [expr { round($y2 * $dbu) }]
  odb::dbBlockage_create $block $lx $ly $ux $uy
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left_sites [expr { ($lx - [$box xMin]) / $site_width }]
    set right_x [expr { [$box xMin] + (($ux - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
    set right_sites [expr { ([$box xMax] - $right_x) / $site_width }]
    set left_x [$box xMin]
    odb::dbRow_destroy $row
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_w $site $left_x $y $orient HORIZONTAL $left_sites $site_width
    }
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_e $site $right_x $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

foreach number [lsort -integer [dict keys $tiles]] {
  lassign [bbox_um [dict get $tiles $number]] tile_x1 tile_y1 tile_x2 tile_y2
  lassign [bbox_um [dict get $windows $number]] window_x1 window_y1 window_x2 window_y2
  lassign [bbox_um [dict get $collectors $number]] collector_x1 collector_y1 collector_x2 collector_y2
  set sram_x1 [expr { min($window_x1, $collector_x1) }]
  set sram_x2 [expr { max($window_x2, $collector_x2) }]
  if { $number >= 4 } {
    set gap_x1 $sram_x2
    set gap_x2 $tile_x1
  } else {
    set gap_x1 $tile_x2
    set gap_x2 $sram_x1
  }
  keep_out $gap_x1 $tile_y1 $gap_x2 $tile_y2
  keep_out $sram_x1 $collector_y2 $sram_x2 $window_y1

  # Channel up to the next tile of the column, at most 10 um by the
  # specification's limit
  if { $number % 4 == 3 } {
    continue
  }
  set next_y1 [lindex [bbox_um [dict get $tiles [expr { $number + 1 }]]] 1]
  set channel_width [expr { $next_y1 - $tile_y2 }]
  if { $channel_width > 10.0 || $channel_width < $channel - 0.5 } {
    utl::error FLW 945 [format "Channel above tile %d is %.3f um." $number $channel_width]
  }
  keep_out [expr { min($tile_x1, $gap_x1) }] $tile_y2 [expr { max($tile_x2, $gap_x2) }] $next_y1
}
