# Nereid-SOVA macro, the specification's limits
kind = "block"
kit = "asap7"

# 30,000 cells of the top's own planned; the ceiling is twice that estimate
cells = 60000

[limits]
# 3% per rail in all, shared as 1% inside the tile and 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_128x64 = 0.8

# Core clock, 1.418 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.705
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# Sample and reliability buses, abutted neighbours
[[timing.port]]
name = ["smp_*", "rel_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports, 40% of the period of the mode's clock
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks and resets
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle"
min = 20.0

[[goal]]
figure = "bench_latency_cycles"
max = 100

# Outline fixed at RTL freeze from the routed tile at 68% and the channels: 299.376 x 455.760 um
[[goal]]
figure = "die_area_um2"
max = 136444
