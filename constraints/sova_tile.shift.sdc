# sova_tile, scan shift mode
set tile_clk_period 10000
set tile_scan_en 1
source [file join [file dirname [info script]] sova_tile.flow.sdc]
