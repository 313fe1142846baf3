# Nereid-SOVA tile partition, the specification's limits
kind = "block"
kit = "asap7"

# 36,000 cells planned at PAIRS = 4; the ceiling is twice that estimate
cells = 72000

[limits]
# 3% per rail in all, shared as 1% inside the tile and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Tile outline fixed at RTL freeze at 68% utilization
[[goal]]
figure = "die_area_um2"
max = 9745
