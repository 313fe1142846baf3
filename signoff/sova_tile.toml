include = "signoff/sova_tile.limits.toml"
design = "designs/sova_tile.json"

# The layout flow writes these under the build folder (make sova_tile-final);
# -D build=FOLDER judges a build made elsewhere.
[vars]
build = "build"

[files]
synth = "$build/sova_tile/synth.v"
def = "$build/sova_tile/final.def"
gds = "$build/sova_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sova_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sova_tile.shift.sdc"]

# Tile port budgets, derived in the tile's constraints: 40% of the 705 ps period outside the
# tile, against the tile's mean clock arrival, in both modes.
[[timing.port]]
name = ["rst_n", "cfg_*", "win_*", "wrq_*", "col_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports, 40% of the period of the mode's clock, as at the top
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the four chains after global placement"
