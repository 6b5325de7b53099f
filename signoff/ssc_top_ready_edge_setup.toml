# Ready-edge ECO: its reset crossing and what it may change, shared by the configurations of the three tops

# Resets in functional use. Both are released through ssc_reset_sync in each
# domain that they reset. A compute reset clears the FIFO's write side at
# once, and refill_ready and write_side_up, which only the fabric reset
# resets, take its assertion as data at the next fabric_clk edge.
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets are released through ssc_reset_sync in each domain that they reset; rst_n's assertion reaches refill_ready and write_side_up as data through the write side's synchronizer, so refill_ready falls just after the first fabric_clk edge after rst_n falls and has the rest of that cycle, less the port's 8.0 ns budget, to settle before the fabric and the in-packet flag sample it"

# A metal-only change on the product's routed top: every cell, filler and tie
# cell stays where the start has it. TopVia1 to TopMetal2 carry the grid and
# are held as well; the ECO's wires run on Metal1 to Metal5 and their vias
# (plan, section Spare cells and metal-only ECO).
[frozen]
start = "$build/$start_top/final/$module.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The ECO's own targets: two spares and four register pins, so no cell
# changes and about ten nets are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
