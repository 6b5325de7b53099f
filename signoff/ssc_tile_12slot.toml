# Bellingham-SSC 12-slot tile: sign-off configuration
# The released tile's modes, port budgets and exclusions, with the 1024x64
# SRAM. Its bench runs the derivative's cases and three released ones on the
# patched copy of the RTL.
include = ["signoff/ssc_tile_12slot.limits.toml", "signoff/grade115.toml", "signoff/ssc_tile_setup.toml"]
name = "ssc_tile_12slot"
design = "designs/ssc_tile_12slot.json"

[vars]
grade = "115"
build = "build/12slot"

[files]
synth = "$build/ssc_tile_12slot/synth/ssc_tile_12slot.v"
def = "$build/ssc_tile_12slot/final/ssc_tile_12slot.def"
gds = "$build/ssc_tile_12slot/final/ssc_tile_12slot.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Power from the sustained workload on the patched copy's cases, seen at the
# first tile
[power]
workload = "case=workload,cases=cases"
