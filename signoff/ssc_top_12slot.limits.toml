# Bellingham-SSC 12-slot derivative top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture at the tester's shift clock, once a capture mode is defined
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.port]]
name = "refill_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "sens_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[limits]
ir_drop_pct = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 120

[[goal]]
figure = "bench_sample_cycles"
max = 1150

# Outline of the 12-slot derivative: six of its tiles at 58% in two rows of
# three, channels and margins of at most 30 um, twice as wide as high, and a
# spine near the tiles' density
[[goal]]
figure = "die_area_um2"
max = 5300000
