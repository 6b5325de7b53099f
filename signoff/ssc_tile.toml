# Bellingham-SSC tile partition: sign-off configuration
include = ["signoff/ssc_tile.limits.toml", "signoff/grade$grade.toml", "signoff/ssc_tile_setup.toml"]
name = "ssc_tile$variant"
design = "designs/ssc_tile$variant.json"

# Speed grade: 115 MHz by default; make passes the 135 MHz grade's variant,
# whose layouts are built under build/grade135
[vars]
grade = "115"
variant = ""
build = "build"

[files]
synth = "$build/ssc_tile/synth/ssc_tile.v"
def = "$build/ssc_tile/final/ssc_tile.def"
gds = "$build/ssc_tile/final/ssc_tile.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Power from the top testbench's sustained workload, seen at the first tile
[power]
workload = "case=workload"
