# Error-mask ECO of the 135 MHz grade: what stays as the released top left it
[frozen]
start = "build/grade135/ssc_top/final/ssc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates that drove only the old error flags and header bank bit are removed, since the ECO's cones replace them"
# The list is written by make frozen-except from the ECO's report.
# removed begin
except = [
  "_33376_",
  "_33386_",
  "_33390_",
  "_33391_",
  "_33392_",
  "_33393_",
  "_33394_",
  "_33395_",
  "_33396_",
  "_33397_",
  "_33398_",
  "_33399_",
  "_33400_",
  "_33861_",
  "_33862_",
]
# removed end

# The ECO's own targets, from the plan's estimate of its cone
[[goal]]
figure = "cells_added"
max = 410

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 900
