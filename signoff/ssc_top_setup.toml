# Bellingham-SSC top level: modes, macros, exceptions and crossings, shared by the two-row top, its ECOs and the derivatives

[[mode]]
name = "func"
sdc = ["constraints/ssc_top_func.sdc"]
vars = { SSC_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/ssc_top_shift.sdc"]
vars = { SSC_GRADE = "$grade" }

[[mode]]
name = "capture"
sdc = ["constraints/ssc_top_capture.sdc"]
vars = { SSC_GRADE = "$grade" }

# The tile and its SRAM are the product's, named in each top's [vars]
[[macro]]
name = "$sram"

[[macro]]
name = "$tile"
lef = "$tile_views/$tile.lef"
gds = "$build/$tile/final/$tile.gds"
report = "build/signoff/$tile$variant/report.json"
lib = { slow = "$tile_views/${tile}_slow.lib", typical = "$tile_views/${tile}_typ.lib", fast = "$tile_views/${tile}_fast.lib" }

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

# In capture the scan ports keep the shift budgets, because they run to the
# tester, and the edge ports keep their functional budgets, because they
# still face the neighbours' flops
[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "refill_*"
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Coverage exclusions
[[coverage.exclude]]
module = "ssc_accumulator"
text = ["end else if (total[48]) begin"]
reason = "saturation is unreachable from the ports: a window's sum stays below 2^40, proved by the accumulator-bound proof in formal/ on z3"

[[coverage.exclude]]
module = "ssc_reset_sync"
text = ["assign rst_out_n = test_mode ? rst_in_n : second;"]
reason = "test_mode is high only in scan test (the shift and capture modes), and the project's scan shift simulation holds it high on the netlists"

# Crossings between clk and fabric_clk, all inside the refill FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_refill_fifo.write_gray"]
stages = 3
reason = "Gray-coded write pointer into clk; the third stage keeps it behind the flush level after a fabric reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_refill_fifo.read_gray"]
stages = 2
reason = "Gray-coded read pointer back into fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_refill_fifo.u_flush_sync.stage*"]
stages = 2
reason = "fabric_rst_n as a level into clk, which flushes the FIFO's read side and the decoder's packet state"

[[crossing]]
scheme = "qualified"
from = ["u_refill_fifo.word_data", "u_refill_fifo.word_last"]
reason = "FIFO words, written on fabric_clk and read on clk only once the write pointer has come through its synchroniser"

# Resets in functional use: each top's own file (ssc_top_resets.toml, or the
# ready-edge ECO's setup). In shift and capture the test mode passes both
# resets straight to the registers.
[[crossing]]
scheme = "other"
from = ["rst_n", "fabric_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's reset directly"
