# Bellingham-SSC top level after the map re-send ECO: sign-off configuration
# The ECO is made on the routed base top of each grade, with its spare cells,
# and keeps its tile views, modes, exceptions, crossings and power setup.
include = ["signoff/ssc_top_map_resend.limits.toml", "signoff/grade$grade.toml", "signoff/power$grade.toml",
  "signoff/ssc_top_setup.toml", "signoff/ssc_top_resets.toml", "signoff/ssc_top_bumps.toml"]
name = "ssc_top_map_resend$variant"
design = "$eco_design"

[vars]
grade = "115"
variant = ""
build = "build"
eco_design = "eco/map_resend/design.json"
tile_views = "$build/ssc_tile/abstract"
tile = "ssc_tile"
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[files]
synth = "$build/ssc_top_map_resend/synth/ssc_top.v"
def = "$build/ssc_top_map_resend/final/ssc_top.def"
gds = "$build/ssc_top_map_resend/final/ssc_top.gds"

# Power from the sustained workload on the patched copy's cases
[power]
workload = "case=workload,cases=cases"

# A metal-only change: every cell, filler and tie cell stays where the base
# top has it. The layers listed are held as well: TopVia1 to TopMetal2 carry
# the grid, and the ECO's wires and the branches on the registers that it
# reads run on Metal1 to Metal5 and their vias, which it changes (plan,
# section Spare cells and metal-only ECO).
[frozen]
start = "$build/ssc_top/final/ssc_top.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The ECO's own targets, from the plan's estimate of the patch
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
