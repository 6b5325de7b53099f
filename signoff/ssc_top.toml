# Bellingham-SSC top level: sign-off configuration
include = ["signoff/ssc_top.limits.toml", "signoff/grade$grade.toml", "signoff/power$grade.toml",
  "signoff/ssc_top_setup.toml", "signoff/ssc_top_resets.toml", "signoff/ssc_top_bumps.toml"]
name = "ssc_top$variant"
design = "$top_design"

# Speed grade: 115 MHz by default; make passes the 135 MHz grade's variant,
# whose layouts are built under build/grade135. The tile's views are the
# routed tile's for a whole run; an early run may point at the views of the
# placed tile (-D tile_views=build/ssc_top/abstract).
[vars]
grade = "115"
variant = ""
build = "build"
top_design = "design.json"
tile_views = "$build/ssc_tile/abstract"
tile = "ssc_tile"
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[files]
synth = "$build/ssc_top/synth/ssc_top.v"
def = "$build/ssc_top/final/ssc_top.def"
gds = "$build/ssc_top/final/ssc_top.gds"

[power]
workload = "case=workload"
