# nereid_sova, scan shift mode
# The tester shifts with one 100 MHz clock on both clk and pclk, so the two clocks start together
# here and are timed as one pair. The lockup latch ahead of the pclk segment is then checked like
# any other path, hold included.
set macro_clk_period 10000
set macro_scan_en 1
source [file join [file dirname [info script]] nereid_sova.flow.sdc]
