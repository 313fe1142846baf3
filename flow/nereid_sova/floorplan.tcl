# Planned extents of nereid_sova from the tile, the SRAMs and the margins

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

# The outline is fixed, so the planned extents must fit inside it
lassign $::env(DIE_AREA) x0 y0 x1 y1
set die_width [expr { $x1 - $x0 }]
set die_height [expr { $y1 - $y0 }]

puts "Outline of nereid_sova"
puts [format "  tile %.3f x %.3f, window SRAM %.3f x %.3f, collector SRAM %.3f x %.3f" \
  $tile_width $tile_height $window_width $window_height $collector_width $collector_height]
puts [format "  width  = 2 x %.3f tile + 2 x %.2f gap + 2 x %.3f SRAM + %.2f strip = %.3f of %.3f" \
  $tile_width $gap $sram_width $strip $width $die_width]
puts [format "  height = %d x %.3f tile + %d x %.2f channel + %.2f north strip = %.3f of %.3f" \
  $rows $tile_height [expr { $rows - 1 }] $channel $north $height $die_height]
if { $width > $die_width || $height > $die_height } {
  utl::error FLW 942 [format "The planned extents %.3f x %.3f do not fit the outline %.3f x %.3f." \
    $width $height $die_width $die_height]
}
