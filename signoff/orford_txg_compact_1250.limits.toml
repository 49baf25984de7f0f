# orford-txg, compact derivative at the 1.25 GHz speed grade: the specification's limits, with the core clock at 800 ps
# and the core ports' budgets at the same fraction of the period as at 1.1 GHz
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.8  # full-activity estimates
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_64x28 = 0.6

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rng_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "rng_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets, west, east, north, south: 410, 360 and 500 ps scaled by 800/909 and rounded to the ps;
# the ring keeps its own 100 MHz clock
[[timing.port]]
name = ["dsc_*", "dma_*", "pay_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.361]
output_ns = [0.0, 0.361]

[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.317]
output_ns = [0.0, 0.317]

[[timing.port]]
name = ["fil_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["rng_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained workload, 256-bit keys
[[goal]]
figure = "bench_cycles_per_block"
max = 7.0

# Compact outline of the area-recovery derivative: a 3:2 rectangle of at most 32,600 um2,
# 15.5% below the specification's 38,583 um2 (about 62% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 32600
