# Ready-edge ECO: what it may change, shared by the configurations of the three tops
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
