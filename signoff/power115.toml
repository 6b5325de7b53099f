# Power of the workload at 115 MHz: 15% below release 1.2's 39.7 mW
[[goal]]
figure = "power_mw"
max = 33.7
