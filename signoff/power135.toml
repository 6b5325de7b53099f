# Power of the workload at 135 MHz: 15% below release 1.2's 43.6 mW
[[goal]]
figure = "power_mw"
max = 37.0
