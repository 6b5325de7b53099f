# Bellingham-SSC top level: sign-off configuration
include = "signoff/ssc_top.limits.toml"
design = "design.json"

# The tile's views: the routed tile's for a whole run; an early run may point
# at the views of the placed tile (-D tile_views=build/ssc_top/abstract).
[vars]
tile_views = "build/ssc_tile/abstract"

[files]
synth = "build/ssc_top/synth/ssc_top.v"
def = "build/ssc_top/final/ssc_top.def"
gds = "build/ssc_top/final/ssc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ssc_tile"
lef = "$tile_views/ssc_tile.lef"
gds = "build/ssc_tile/final/ssc_tile.gds"
lib = { slow = "$tile_views/ssc_tile_slow.lib", typical = "$tile_views/ssc_tile_typ.lib", fast = "$tile_views/ssc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan and stitched after the first placement"

# Port budgets beyond the locked ones: status flags to the amplifier side,
# scan ports at the edge budgets in the functional mode and in shift
[[timing.port]]
name = "stat_error*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
