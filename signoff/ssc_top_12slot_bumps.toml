# Bellingham-SSC 12-slot top: bumps

# The block is fed at the chip's bumps on its TopMetal2 straps: VDD bumps on
# every third VDD strap from y = 108.78 um and VSS bumps on every third VSS
# strap from y = 198.78 um, each rail at a 180 um pitch along x and the two
# staggered by 90 um (plan, section Power grid). The workload's run is named
# in each top's own configuration, since the ECO's bench names its runs after
# the patched cases' folder as well.
[power]
# The lists are written by flow/ssc_top/bumps.tcl from the top's outline
# (make bumps), and the landing checks compare them with the placed top.
# bumps begin
# VDD: 162 bumps
sources.VDD = [
  ["TopMetal2", 90.00, 108.78], ["TopMetal2", 270.00, 108.78], ["TopMetal2", 450.00, 108.78], ["TopMetal2", 630.00, 108.78],
  ["TopMetal2", 810.00, 108.78], ["TopMetal2", 990.00, 108.78], ["TopMetal2", 1170.00, 108.78], ["TopMetal2", 1350.00, 108.78],
  ["TopMetal2", 1530.00, 108.78], ["TopMetal2", 1710.00, 108.78], ["TopMetal2", 1890.00, 108.78], ["TopMetal2", 2070.00, 108.78],
  ["TopMetal2", 2250.00, 108.78], ["TopMetal2", 2430.00, 108.78], ["TopMetal2", 2610.00, 108.78], ["TopMetal2", 2790.00, 108.78],
  ["TopMetal2", 2970.00, 108.78], ["TopMetal2", 3150.00, 108.78], ["TopMetal2", 90.00, 288.78], ["TopMetal2", 270.00, 288.78],
  ["TopMetal2", 450.00, 288.78], ["TopMetal2", 630.00, 288.78], ["TopMetal2", 810.00, 288.78], ["TopMetal2", 990.00, 288.78],
  ["TopMetal2", 1170.00, 288.78], ["TopMetal2", 1350.00, 288.78], ["TopMetal2", 1530.00, 288.78], ["TopMetal2", 1710.00, 288.78],
  ["TopMetal2", 1890.00, 288.78], ["TopMetal2", 2070.00, 288.78], ["TopMetal2", 2250.00, 288.78], ["TopMetal2", 2430.00, 288.78],
  ["TopMetal2", 2610.00, 288.78], ["TopMetal2", 2790.00, 288.78], ["TopMetal2", 2970.00, 288.78], ["TopMetal2", 3150.00, 288.78],
  ["TopMetal2", 90.00, 468.78], ["TopMetal2", 270.00, 468.78], ["TopMetal2", 450.00, 468.78], ["TopMetal2", 630.00, 468.78],
  ["TopMetal2", 810.00, 468.78], ["TopMetal2", 990.00, 468.78], ["TopMetal2", 1170.00, 468.78], ["TopMetal2", 1350.00, 468.78],
  ["TopMetal2", 1530.00, 468.78], ["TopMetal2", 1710.00, 468.78], ["TopMetal2", 1890.00, 468.78], ["TopMetal2", 2070.00, 468.78],
  ["TopMetal2", 2250.00, 468.78], ["TopMetal2", 2430.00, 468.78], ["TopMetal2", 2610.00, 468.78], ["TopMetal2", 2790.00, 468.78],
  ["TopMetal2", 2970.00, 468.78], ["TopMetal2", 3150.00, 468.78], ["TopMetal2", 90.00, 648.78], ["TopMetal2", 270.00, 648.78],
  ["TopMetal2", 450.00, 648.78], ["TopMetal2", 630.00, 648.78], ["TopMetal2", 810.00, 648.78], ["TopMetal2", 990.00, 648.78],
  ["TopMetal2", 1170.00, 648.78], ["TopMetal2", 1350.00, 648.78], ["TopMetal2", 1530.00, 648.78], ["TopMetal2", 1710.00, 648.78],
  ["TopMetal2", 1890.00, 648.78], ["TopMetal2", 2070.00, 648.78], ["TopMetal2", 2250.00, 648.78], ["TopMetal2", 2430.00, 648.78],
  ["TopMetal2", 2610.00, 648.78], ["TopMetal2", 2790.00, 648.78], ["TopMetal2", 2970.00, 648.78], ["TopMetal2", 3150.00, 648.78],
  ["TopMetal2", 90.00, 828.78], ["TopMetal2", 270.00, 828.78], ["TopMetal2", 450.00, 828.78], ["TopMetal2", 630.00, 828.78],
  ["TopMetal2", 810.00, 828.78], ["TopMetal2", 990.00, 828.78], ["TopMetal2", 1170.00, 828.78], ["TopMetal2", 1350.00, 828.78],
  ["TopMetal2", 1530.00, 828.78], ["TopMetal2", 1710.00, 828.78], ["TopMetal2", 1890.00, 828.78], ["TopMetal2", 2070.00, 828.78],
  ["TopMetal2", 2250.00, 828.78], ["TopMetal2", 2430.00, 828.78], ["TopMetal2", 2610.00, 828.78], ["TopMetal2", 2790.00, 828.78],
  ["TopMetal2", 2970.00, 828.78], ["TopMetal2", 3150.00, 828.78], ["TopMetal2", 90.00, 1008.78], ["TopMetal2", 270.00, 1008.78],
  ["TopMetal2", 450.00, 1008.78], ["TopMetal2", 630.00, 1008.78], ["TopMetal2", 810.00, 1008.78], ["TopMetal2", 990.00, 1008.78],
  ["TopMetal2", 1170.00, 1008.78], ["TopMetal2", 1350.00, 1008.78], ["TopMetal2", 1530.00, 1008.78], ["TopMetal2", 1710.00, 1008.78],
  ["TopMetal2", 1890.00, 1008.78], ["TopMetal2", 2070.00, 1008.78], ["TopMetal2", 2250.00, 1008.78], ["TopMetal2", 2430.00, 1008.78],
  ["TopMetal2", 2610.00, 1008.78], ["TopMetal2", 2790.00, 1008.78], ["TopMetal2", 2970.00, 1008.78], ["TopMetal2", 3150.00, 1008.78],
  ["TopMetal2", 90.00, 1188.78], ["TopMetal2", 270.00, 1188.78], ["TopMetal2", 450.00, 1188.78], ["TopMetal2", 630.00, 1188.78],
  ["TopMetal2", 810.00, 1188.78], ["TopMetal2", 990.00, 1188.78], ["TopMetal2", 1170.00, 1188.78], ["TopMetal2", 1350.00, 1188.78],
  ["TopMetal2", 1530.00, 1188.78], ["TopMetal2", 1710.00, 1188.78], ["TopMetal2", 1890.00, 1188.78], ["TopMetal2", 2070.00, 1188.78],
  ["TopMetal2", 2250.00, 1188.78], ["TopMetal2", 2430.00, 1188.78], ["TopMetal2", 2610.00, 1188.78], ["TopMetal2", 2790.00, 1188.78],
  ["TopMetal2", 2970.00, 1188.78], ["TopMetal2", 3150.00, 1188.78], ["TopMetal2", 90.00, 1368.78], ["TopMetal2", 270.00, 1368.78],
  ["TopMetal2", 450.00, 1368.78], ["TopMetal2", 630.00, 1368.78], ["TopMetal2", 810.00, 1368.78], ["TopMetal2", 990.00, 1368.78],
  ["TopMetal2", 1170.00, 1368.78], ["TopMetal2", 1350.00, 1368.78], ["TopMetal2", 1530.00, 1368.78], ["TopMetal2", 1710.00, 1368.78],
  ["TopMetal2", 1890.00, 1368.78], ["TopMetal2", 2070.00, 1368.78], ["TopMetal2", 2250.00, 1368.78], ["TopMetal2", 2430.00, 1368.78],
  ["TopMetal2", 2610.00, 1368.78], ["TopMetal2", 2790.00, 1368.78], ["TopMetal2", 2970.00, 1368.78], ["TopMetal2", 3150.00, 1368.78],
  ["TopMetal2", 90.00, 1548.78], ["TopMetal2", 270.00, 1548.78], ["TopMetal2", 450.00, 1548.78], ["TopMetal2", 630.00, 1548.78],
  ["TopMetal2", 810.00, 1548.78], ["TopMetal2", 990.00, 1548.78], ["TopMetal2", 1170.00, 1548.78], ["TopMetal2", 1350.00, 1548.78],
  ["TopMetal2", 1530.00, 1548.78], ["TopMetal2", 1710.00, 1548.78], ["TopMetal2", 1890.00, 1548.78], ["TopMetal2", 2070.00, 1548.78],
  ["TopMetal2", 2250.00, 1548.78], ["TopMetal2", 2430.00, 1548.78], ["TopMetal2", 2610.00, 1548.78], ["TopMetal2", 2790.00, 1548.78],
  ["TopMetal2", 2970.00, 1548.78], ["TopMetal2", 3150.00, 1548.78],
]
# VSS: 136 bumps
sources.VSS = [
  ["TopMetal2", 180.00, 198.78], ["TopMetal2", 360.00, 198.78], ["TopMetal2", 540.00, 198.78], ["TopMetal2", 720.00, 198.78],
  ["TopMetal2", 900.00, 198.78], ["TopMetal2", 1080.00, 198.78], ["TopMetal2", 1260.00, 198.78], ["TopMetal2", 1440.00, 198.78],
  ["TopMetal2", 1620.00, 198.78], ["TopMetal2", 1800.00, 198.78], ["TopMetal2", 1980.00, 198.78], ["TopMetal2", 2160.00, 198.78],
  ["TopMetal2", 2340.00, 198.78], ["TopMetal2", 2520.00, 198.78], ["TopMetal2", 2700.00, 198.78], ["TopMetal2", 2880.00, 198.78],
  ["TopMetal2", 3060.00, 198.78], ["TopMetal2", 180.00, 378.78], ["TopMetal2", 360.00, 378.78], ["TopMetal2", 540.00, 378.78],
  ["TopMetal2", 720.00, 378.78], ["TopMetal2", 900.00, 378.78], ["TopMetal2", 1080.00, 378.78], ["TopMetal2", 1260.00, 378.78],
  ["TopMetal2", 1440.00, 378.78], ["TopMetal2", 1620.00, 378.78], ["TopMetal2", 1800.00, 378.78], ["TopMetal2", 1980.00, 378.78],
  ["TopMetal2", 2160.00, 378.78], ["TopMetal2", 2340.00, 378.78], ["TopMetal2", 2520.00, 378.78], ["TopMetal2", 2700.00, 378.78],
  ["TopMetal2", 2880.00, 378.78], ["TopMetal2", 3060.00, 378.78], ["TopMetal2", 180.00, 558.78], ["TopMetal2", 360.00, 558.78],
  ["TopMetal2", 540.00, 558.78], ["TopMetal2", 720.00, 558.78], ["TopMetal2", 900.00, 558.78], ["TopMetal2", 1080.00, 558.78],
  ["TopMetal2", 1260.00, 558.78], ["TopMetal2", 1440.00, 558.78], ["TopMetal2", 1620.00, 558.78], ["TopMetal2", 1800.00, 558.78],
  ["TopMetal2", 1980.00, 558.78], ["TopMetal2", 2160.00, 558.78], ["TopMetal2", 2340.00, 558.78], ["TopMetal2", 2520.00, 558.78],
  ["TopMetal2", 2700.00, 558.78], ["TopMetal2", 2880.00, 558.78], ["TopMetal2", 3060.00, 558.78], ["TopMetal2", 180.00, 738.78],
  ["TopMetal2", 360.00, 738.78], ["TopMetal2", 540.00, 738.78], ["TopMetal2", 720.00, 738.78], ["TopMetal2", 900.00, 738.78],
  ["TopMetal2", 1080.00, 738.78], ["TopMetal2", 1260.00, 738.78], ["TopMetal2", 1440.00, 738.78], ["TopMetal2", 1620.00, 738.78],
  ["TopMetal2", 1800.00, 738.78], ["TopMetal2", 1980.00, 738.78], ["TopMetal2", 2160.00, 738.78], ["TopMetal2", 2340.00, 738.78],
  ["TopMetal2", 2520.00, 738.78], ["TopMetal2", 2700.00, 738.78], ["TopMetal2", 2880.00, 738.78], ["TopMetal2", 3060.00, 738.78],
  ["TopMetal2", 180.00, 918.78], ["TopMetal2", 360.00, 918.78], ["TopMetal2", 540.00, 918.78], ["TopMetal2", 720.00, 918.78],
  ["TopMetal2", 900.00, 918.78], ["TopMetal2", 1080.00, 918.78], ["TopMetal2", 1260.00, 918.78], ["TopMetal2", 1440.00, 918.78],
  ["TopMetal2", 1620.00, 918.78], ["TopMetal2", 1800.00, 918.78], ["TopMetal2", 1980.00, 918.78], ["TopMetal2", 2160.00, 918.78],
  ["TopMetal2", 2340.00, 918.78], ["TopMetal2", 2520.00, 918.78], ["TopMetal2", 2700.00, 918.78], ["TopMetal2", 2880.00, 918.78],
  ["TopMetal2", 3060.00, 918.78], ["TopMetal2", 180.00, 1098.78], ["TopMetal2", 360.00, 1098.78], ["TopMetal2", 540.00, 1098.78],
  ["TopMetal2", 720.00, 1098.78], ["TopMetal2", 900.00, 1098.78], ["TopMetal2", 1080.00, 1098.78], ["TopMetal2", 1260.00, 1098.78],
  ["TopMetal2", 1440.00, 1098.78], ["TopMetal2", 1620.00, 1098.78], ["TopMetal2", 1800.00, 1098.78], ["TopMetal2", 1980.00, 1098.78],
  ["TopMetal2", 2160.00, 1098.78], ["TopMetal2", 2340.00, 1098.78], ["TopMetal2", 2520.00, 1098.78], ["TopMetal2", 2700.00, 1098.78],
  ["TopMetal2", 2880.00, 1098.78], ["TopMetal2", 3060.00, 1098.78], ["TopMetal2", 180.00, 1278.78], ["TopMetal2", 360.00, 1278.78],
  ["TopMetal2", 540.00, 1278.78], ["TopMetal2", 720.00, 1278.78], ["TopMetal2", 900.00, 1278.78], ["TopMetal2", 1080.00, 1278.78],
  ["TopMetal2", 1260.00, 1278.78], ["TopMetal2", 1440.00, 1278.78], ["TopMetal2", 1620.00, 1278.78], ["TopMetal2", 1800.00, 1278.78],
  ["TopMetal2", 1980.00, 1278.78], ["TopMetal2", 2160.00, 1278.78], ["TopMetal2", 2340.00, 1278.78], ["TopMetal2", 2520.00, 1278.78],
  ["TopMetal2", 2700.00, 1278.78], ["TopMetal2", 2880.00, 1278.78], ["TopMetal2", 3060.00, 1278.78], ["TopMetal2", 180.00, 1458.78],
  ["TopMetal2", 360.00, 1458.78], ["TopMetal2", 540.00, 1458.78], ["TopMetal2", 720.00, 1458.78], ["TopMetal2", 900.00, 1458.78],
  ["TopMetal2", 1080.00, 1458.78], ["TopMetal2", 1260.00, 1458.78], ["TopMetal2", 1440.00, 1458.78], ["TopMetal2", 1620.00, 1458.78],
  ["TopMetal2", 1800.00, 1458.78], ["TopMetal2", 1980.00, 1458.78], ["TopMetal2", 2160.00, 1458.78], ["TopMetal2", 2340.00, 1458.78],
  ["TopMetal2", 2520.00, 1458.78], ["TopMetal2", 2700.00, 1458.78], ["TopMetal2", 2880.00, 1458.78], ["TopMetal2", 3060.00, 1458.78],
]
# bumps end
