# Error-mask ECO of the 115 MHz grade: what stays as the released top left it
[frozen]
start = "build/ssc_top/final/ssc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates that drove only the old error flags and header bank bit are removed, since the ECO's cones replace them"
# The list is written by make frozen-except from the ECO's report.
# removed begin
except = [
  "_33259_",
  "_33274_",
  "_33275_",
  "_33276_",
  "_33277_",
  "_33278_",
  "_33279_",
  "_33280_",
  "_33281_",
  "_33282_",
  "_33283_",
  "_33284_",
  "_33285_",
  "_33286_",
  "_33755_",
  "_33756_",
]
# removed end

# The ECO's own targets, from the plan's estimate of its cone
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 900
