# 135 MHz grade: the clock that the run proves
[[goal]]
figure = "period_ns"
max = 7.407
