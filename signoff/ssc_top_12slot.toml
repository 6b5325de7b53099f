# Bellingham-SSC 12-slot top: sign-off configuration
# Six 12-slot tiles in the two-row outline, with the two-row top's modes,
# exceptions, crossings and port budgets. Its bench runs the released cases
# and the derivative's on the patched copy of the RTL.
include = ["signoff/ssc_top_12slot.limits.toml", "signoff/grade115.toml", "signoff/ssc_top_setup.toml",
  "signoff/ssc_top_resets.toml", "signoff/ssc_top_12slot_bumps.toml"]
name = "ssc_top_12slot"
design = "$top_design"

# The tile's views are the routed tile's for a whole run; an early run may
# point at the views of the placed tile
# (-D tile_views=build/12slot/ssc_top_12slot/abstract). The bench allows
# twelve runs: the derivative's nine cases and three released ones run here,
# and the six other released cases on the patched copy run with
# -D top_design=designs/ssc_top_12slot_released.json --only bench.
[vars]
top_design = "designs/ssc_top_12slot.json"
grade = "115"
variant = ""
build = "build/12slot"
tile_views = "$build/ssc_tile_12slot/abstract"
tile = "ssc_tile_12slot"
sram = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[files]
synth = "$build/ssc_top_12slot/synth/ssc_top_12slot.v"
def = "$build/ssc_top_12slot/final/ssc_top_12slot.def"
gds = "$build/ssc_top_12slot/final/ssc_top_12slot.gds"

[power]
workload = "case=workload,cases=cases"

# Power of the workload at 115 MHz, the derivative's goal
[[goal]]
figure = "power_mw"
max = 34.5
