# Bellingham-SSC row derivative after the ready-edge ECO: sign-off configuration
# The ECO is made on the row's routed top of each grade, with its spare
# cells, and keeps its tile views, modes, exceptions, crossings and power
# setup. Its bench runs on the copy with both ECOs' patches.
include = ["signoff/ssc_top_row.limits.toml", "signoff/grade$grade.toml", "signoff/power$grade.toml",
  "signoff/ssc_top_setup.toml", "signoff/ssc_top_row_bumps.toml", "signoff/ssc_top_ready_edge_setup.toml"]
name = "ssc_top_row_ready_edge$variant"
design = "$ready_design"

[vars]
grade = "115"
variant = ""
build = "build"
ready_design = "eco/ready_edge/ssc_top_row.json"
tile_views = "$build/ssc_tile/abstract"
tile = "ssc_tile"
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
start_top = "ssc_top_row"
module = "ssc_top"

[files]
synth = "$build/ssc_top_row_ready_edge/synth/ssc_top.v"
def = "$build/ssc_top_row_ready_edge/final/ssc_top.def"
gds = "$build/ssc_top_row_ready_edge/final/ssc_top.gds"

[power]
workload = "case=workload,cases=cases"
