# Bellingham-SSC 12-slot top after the ready-edge ECO: sign-off configuration
# The ECO is made on the derivative's routed top, with its spare cells, and
# keeps its tile views, modes, exceptions, crossings and port budgets. Its
# bench runs on the 12-slot copy with the ready-edge patches; the released
# cases that do not fit in its twelve runs run with
# -D ready_design=eco/ready_edge/ssc_top_12slot_released.json --only bench.
include = ["signoff/ssc_top_12slot.limits.toml", "signoff/grade115.toml", "signoff/ssc_top_setup.toml",
  "signoff/ssc_top_12slot_bumps.toml", "signoff/ssc_top_ready_edge_setup.toml"]
name = "ssc_top_12slot_ready_edge"
design = "$ready_design"

[vars]
ready_design = "eco/ready_edge/ssc_top_12slot.json"
grade = "115"
variant = ""
build = "build/12slot"
tile_views = "$build/ssc_tile_12slot/abstract"
tile = "ssc_tile_12slot"
sram = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
start_top = "ssc_top_12slot"
module = "ssc_top_12slot"

[files]
synth = "$build/ssc_top_12slot_ready_edge/synth/ssc_top_12slot.v"
def = "$build/ssc_top_12slot_ready_edge/final/ssc_top_12slot.def"
gds = "$build/ssc_top_12slot_ready_edge/final/ssc_top_12slot.gds"

[power]
workload = "case=workload,cases=cases"

# Power of the workload at 115 MHz, the derivative's goal
[[goal]]
figure = "power_mw"
max = 34.5
