# 115 MHz grade (release 1.0): the clock that the run proves
[[goal]]
figure = "period_ns"
max = 8.695
