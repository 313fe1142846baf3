# Outline of nereid_sova from the tile, the SRAMs and the floorplan margins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 940 "Master $name is not loaded."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}

lassign [master_size sova_tile] tile_width tile_height
lassign [master_size fakeram7_64x256] window_width window_height
lassign [master_size fakeram7_128x64] collector_width collector_height

set gap $::env(TOP_SRAM_GAP)
set channel $::env(TOP_CHANNEL)
set strip $::env(TOP_LOGIC_STRIP)
set north $::env(TOP_NORTH_STRIP)
set rows 4

# The window SRAM sits above the collector SRAM beside each tile, so the
# stack has to fit in the height of one tile row.
set stack_height [expr { $window_height + $gap + $collector_height }]
if { $stack_height > $tile_height } {
  utl::error FLW 941 "SRAM stack of $stack_height um does not fit beside a tile of $tile_height um."
}

set sram_width [expr { max($window_width, $collector_width) }]
set width [expr { 2 * $tile_width + 2 * $gap + 2 * $sram_width + $strip }]
set height [expr { $rows * $tile_height + ($rows - 1) * $channel + $north }]

# Round the width to whole sites and M5 tracks, and the height to whole
# rows and M4 tracks. The rounding goes into the logic strip and the
# north strip.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set tech [ord::get_db_tech]
set m4_pitch [expr { double([[$tech findLayer M4] getPitch]) / $dbu }]
set m5_pitch [expr { double([[$tech findLayer M5] getPitch]) / $dbu }]

proc lcm_um { a b dbu } {
  set x [expr { round($a * $dbu) }]
  set y [expr { round($b * $dbu) }]
  set p $x
  set q $y
  while { $q != 0 } {
    set r [expr { $p % $q }]
    set p $q
    set q $r
  }
  return [expr { double($x / $p * $y) / $dbu }]
}

set x_step [lcm_um $site_width $m5_pitch $dbu]
set y_step [lcm_um $row_height $m4_pitch $dbu]
set die_width [expr { ceil($width / $x_step - 1e-9) * $x_step }]
set die_height [expr { ceil($height / $y_step - 1e-9) * $y_step }]

puts "Outline of nereid_sova"
puts [format "  tile %.3f x %.3f, window SRAM %.3f x %.3f, collector SRAM %.3f x %.3f" \
  $tile_width $tile_height $window_width $window_height $collector_width $collector_height]
puts [format "  width  = 2 x %.3f tile + 2 x %.2f gap + 2 x %.3f SRAM + %.2f strip = %.3f" \
  $tile_width $gap $sram_width $strip $width]
puts [format "  height = %d x %.3f tile + %d x %.2f channel + %.2f north strip = %.3f" \
  $rows $tile_height [expr { $rows - 1 }] $channel $north $height]
puts [format "  SRAM stack %.3f = %.3f + %.2f + %.3f, %.3f left in the tile row" \
  $stack_height $window_height $gap $collector_height [expr { $tile_height - $stack_height }]]
puts [format "  rounded to %.3f x %.3f (steps %.3f and %.3f), height over width %.3f" \
  $die_width $die_height $x_step $y_step [expr { $die_height / $die_width }]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
