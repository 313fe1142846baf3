include = "signoff/nereid_sova.limits.toml"
design = "design.json"

# synth.v is written by the synthesis step, final.def and final.gds by the top's final step
# (make nereid_sova-final), and the tile views by the tile's views step. A build folder other
# than build/ is given with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/nereid_sova/synth.v"
def = "$build/nereid_sova/final.def"
gds = "$build/nereid_sova/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nereid_sova.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nereid_sova.shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Hardened tile, placed eight times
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
