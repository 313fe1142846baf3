include = "signoff/nereid_sova.limits.toml"
design = "$build/eco1/src/design.json"

# Release 1.1: the error counters saturate, as an ECO on release 1.0's routed
# top (make eco1-final). The patched copy, its synthesis and the ECO layout
# lie under $build/eco1/, and the tile is release 1.0's.
[vars]
build = "build"

[files]
synth = "$build/eco1/synth.v"
def = "$build/eco1/final.def"
gds = "$build/eco1/final.gds"

# Against release 1.0's final top. The exceptions are the 219 cells of the
# old next-state logic of the three error counters, which the patch removes,
# as eco/netlist_diff.py lists them (build/eco1/difference.txt, removed
# cells). The patch adds no register, so the clock tree keeps every cell.
[frozen]
start = "$build/nereid_sova/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the old next-state logic of DROP_BREAK, DROP_BUSY and REALIGN (219 cells) and places 233 new cells in the freed sites; every other cell is locked"
except = [
  "_44262_", "_44263_", "_44264_", "_44265_", "_44266_", "_44271_", "_44275_", "_44277_",
  "_44278_", "_44279_", "_44283_", "_44286_", "_44288_", "_44289_", "_44290_", "_44291_",
  "_44292_", "_44296_", "_44298_", "_44299_", "_44300_", "_44302_", "_44303_", "_44304_",
  "_44306_", "_44307_", "_44308_", "_44312_", "_44315_", "_44317_", "_44318_", "_44319_",
  "_44320_", "_44321_", "_44323_", "_44324_", "_44326_", "_44327_", "_44328_", "_44330_",
  "_44331_", "_44332_", "_44334_", "_44335_", "_44336_", "_44340_", "_44343_", "_44345_",
  "_44346_", "_44347_", "_44348_", "_44349_", "_44351_", "_44352_", "_44353_", "_44357_",
  "_44361_", "_44363_", "_44364_", "_44368_", "_44369_", "_44370_", "_44371_", "_44372_",
  "_44373_", "_44374_", "_44375_", "_44376_", "_44377_", "_44378_", "_44383_", "_44387_",
  "_44390_", "_44391_", "_44395_", "_44397_", "_44398_", "_44400_", "_44401_", "_44402_",
  "_44403_", "_44404_", "_44408_", "_44410_", "_44411_", "_44415_", "_44417_", "_44418_",
  "_44419_", "_44423_", "_44426_", "_44428_", "_44429_", "_44430_", "_44431_", "_44432_",
  "_44434_", "_44435_", "_44437_", "_44438_", "_44439_", "_44443_", "_44445_", "_44446_",
  "_44450_", "_44453_", "_44455_", "_44456_", "_44457_", "_44458_", "_44459_", "_44461_",
  "_44462_", "_44463_", "_44467_", "_44469_", "_44470_", "_44474_", "_44478_", "_44480_",
  "_44481_", "_44483_", "_44484_", "_44485_", "_44486_", "_44488_", "_44489_", "_44494_",
  "_44498_", "_44500_", "_44501_", "_44502_", "_44506_", "_44509_", "_44511_", "_44512_",
  "_44513_", "_44514_", "_44515_", "_44517_", "_44518_", "_44520_", "_44521_", "_44522_",
  "_44526_", "_44528_", "_44529_", "_44533_", "_44534_", "_44535_", "_44537_", "_44538_",
  "_44539_", "_44540_", "_44541_", "_44543_", "_44544_", "_44545_", "_44547_", "_44548_",
  "_44552_", "_44554_", "_44555_", "_44556_", "_44560_", "_44561_", "_44562_", "_44564_",
  "_44565_", "_44566_", "_44567_", "_44568_", "_44570_", "_44571_", "_44575_", "_44577_",
  "_44578_", "_44580_", "_44581_", "_44582_", "_44586_", "_44587_", "_44588_", "_44590_",
  "_52724_", "_52745_", "_52746_", "_55927_", "_55928_", "_55929_", "_55930_", "_55931_",
  "_55932_", "_55933_", "_55934_", "_55935_", "_55950_", "_55951_", "_55952_", "_55953_",
  "_55954_", "_55956_", "_55957_", "_55958_", "_55959_", "_55960_", "_55961_", "_55962_",
  "_55963_", "_55964_", "_55965_", "_55966_", "_55967_", "_55968_", "_55969_", "_55970_",
  "_55971_", "_55972_", "rebuffer6392",
]

# The ECO's own targets, from the synthesized difference before its first run
[[goal]]
figure = "cells_added"
max = 233

[[goal]]
figure = "cells_removed"
max = 219

[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: the 233 new nets and the 316 layout nets whose pins
# change, and the 219 nets that go with the removed cells, which signoff
# counts among the rerouted ones
[[goal]]
figure = "nets_rerouted"
max = 768

[[mode]]
name = "func"
sdc = ["constraints/nereid_sova.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nereid_sova.shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["$build/eco1/src/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$build/eco1/src/rtl/models/fakeram7_128x64.sv"]

# Hardened tile of release 1.0, placed eight times
[[macro]]
name = "sova_tile"
lef = "$build/sova_tile/views/sova_tile.lef"
gds = "$build/sova_tile/final.gds"
lib = { slow = "$build/sova_tile/views/sova_tile_slow.lib", typical = "$build/sova_tile/views/sova_tile_typical.lib", fast = "$build/sova_tile/views/sova_tile_fast.lib" }
# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted at any time and taken through the two-stage synchronizer u_reset.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted at any time and taken through the two-stage synchronizers u_reset.u_apb_sync (pclk) and u_reset.u_apb_core_sync (clk), the second of which only blocks snapshots"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfgsync.cfg_req", "u_cfgsync.cfg_ack", "u_cfgsync.sts_req", "u_cfgsync.sts_ack"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each through its own sova_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfgsync.cfg_hold", "u_cfgsync.sts_hold"]
reason = "configuration snapshot and status word, held while their request is up and taken on the synchronized request"

# Scan data in func
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan data, whose setup check the func constraints cut: with scan_en at 0 a tile's chain input reaches no register, as the tile's equivalence proof with scan_en held at 0 against RTL that never reads scan_in shows; in shift it is timed against clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and, after global placement, stitches each chain from its scan_in port through the two tile chains that the RTL joins and then its top segment to its scan_out port, with the pclk segment between the lockup latches scan_lockup_clk and scan_lockup in one segment"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup", "scan_lockup_clk"]
reason = "lockup latches at the two clock changes of the chain that holds the pclk segment, each open while its own clock is low; each feeds only the SI pin of a flop of the other clock, which scan_en 0 deselects"
