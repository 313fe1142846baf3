# nereid_sova, functional mode
set macro_clk_period 705
set macro_scan_en 0
source [file join [file dirname [info script]] nereid_sova.flow.sdc]
