# sova_tile, functional mode
set tile_clk_period 705
set tile_scan_en 0
source [file join [file dirname [info script]] sova_tile.flow.sdc]
