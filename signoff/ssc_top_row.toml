# Bellingham-SSC row derivative: sign-off configuration
# The released tile of the grade six times in one row, laid out from the copy
# of the RTL with the map re-send patch applied. Its bench runs the eleven
# other released cases and map_resend on that copy, as the ECO's does.
include = ["signoff/ssc_top_row.limits.toml", "signoff/grade$grade.toml", "signoff/power$grade.toml",
  "signoff/ssc_top_setup.toml", "signoff/ssc_top_resets.toml", "signoff/ssc_top_row_bumps.toml"]
name = "ssc_top_row$variant"
design = "$top_design"

# Speed grade: 115 MHz by default; make passes the 135 MHz grade's variant,
# whose layout is built under build/grade135 on that grade's tile. The tile's
# views are the routed tile's for a whole run; an early run may point at the
# views of the placed tile (-D tile_views=build/ssc_top_row/abstract).
[vars]
grade = "115"
variant = ""
build = "build"
top_design = "designs/ssc_top_row.json"
tile_views = "$build/ssc_tile/abstract"
tile = "ssc_tile"
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[files]
synth = "$build/ssc_top_row/synth/ssc_top.v"
def = "$build/ssc_top_row/final/ssc_top.def"
gds = "$build/ssc_top_row/final/ssc_top.gds"

[power]
workload = "case=workload,cases=cases"
