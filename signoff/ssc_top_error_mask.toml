# Bellingham-SSC top level after the error-mask ECO: sign-off configuration
# The ECO is made on the routed, signed-off top of each grade and keeps its
# tile views, modes, exceptions, crossings and power setup.
include = ["signoff/ssc_top_error_mask.limits.toml", "signoff/grade$grade.toml",
  "signoff/ssc_top_setup.toml", "signoff/error_mask$grade.toml"]
name = "ssc_top_error_mask$variant"
design = "$eco_design"

[vars]
grade = "115"
variant = ""
build = "build"
eco_design = "eco/error_mask/design.json"
tile_views = "$build/ssc_tile/abstract"

[files]
synth = "$build/ssc_top_error_mask/synth/ssc_top.v"
def = "$build/ssc_top_error_mask/final/ssc_top.def"
gds = "$build/ssc_top_error_mask/final/ssc_top.gds"
