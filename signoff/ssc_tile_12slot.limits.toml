# Bellingham-SSC 12-slot derivative tile: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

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

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[limits]
ir_drop_pct = 1.0

# Outline of the 12-slot derivative: the core at 58% utilization with the
# 1024x64 SRAM
[[goal]]
figure = "die_area_um2"
max = 725000
