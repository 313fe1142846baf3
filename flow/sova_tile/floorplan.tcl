# Tile outline from the synthesized cell area
source [file join $::env(FLOW_COMMON) scan_twin.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area as the placer will see it, with every flop already a scan flop
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core at the target utilization once the tree and repair have grown the cells
set core_area [expr {$cell_area * $::env(TILE_AREA_GROWTH) / ($::env(TILE_UTILIZATION) / 100.0)}]
set site NULL
foreach lib [$db getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margins in whole rows and sites, so the core stays on the placement grid
set margin_x [expr {round($::env(TILE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(TILE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 910 [format "tile: %.0f um2 of cells with scan flops, core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $sites $rows $die_width $die_height]
