# Bellingham-SSC tile: modes, inserted scan, port budgets and coverage exclusions, shared by the released tile and the 12-slot tile

[[mode]]
name = "func"
sdc = ["constraints/ssc_tile_func.sdc"]
vars = { SSC_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_tile_shift.sdc"]
vars = { SSC_GRADE = "$grade" }

[[mode]]
name = "capture"
sdc = ["constraints/ssc_tile_capture.sdc"]
vars = { SSC_GRADE = "$grade" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and their chain are put in after the floorplan and stitched after the first placement"

# Port budgets
# The first entry that matches a port binds it, so the shift entry for the
# scan ports comes first. In shift, scan_in and scan_out get 10.0 ns of the
# 40 ns tester period. In the functional mode they fall to the general entry
# below and get the spine budgets of 3.0 ns in and 3.5 ns out, like every
# other port (plan, section Timing budgets).
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.3, 10.0]
output_ns = [0.0, 10.0]

# In capture the scan ports keep the shift budgets, because they run to the
# tester, and the spine ports fall to the general entry.
[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.3, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
input_ns = [0.3, 3.0]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Coverage exclusions
[[coverage.exclude]]
module = "ssc_accumulator"
text = ["end else if (total[48]) begin"]
reason = "saturation is unreachable from the ports: a window's sum stays below 2^40, proved by the accumulator-bound proof in formal/ on z3"
