# Bellingham-SSC row derivative: bumps
# The same array rule as the two-row top's on the row's outline: VDD bumps on
# every third VDD strap from y = 108.78 um and VSS bumps on every third VSS
# strap from y = 198.78 um, each rail at a 180 um pitch along x and the two
# staggered by 90 um (plan, section Row derivative).
[power]
# The lists are written by flow/ssc_top/bumps.tcl from the top's outline
# (make bumps TOP_LAYOUT=row), and the landing checks compare them with the
# placed top.
# bumps begin
# VDD: 124 bumps
sources.VDD = [
  ["TopMetal2", 90.00, 108.78], ["TopMetal2", 270.00, 108.78], ["TopMetal2", 450.00, 108.78], ["TopMetal2", 630.00, 108.78],
  ["TopMetal2", 810.00, 108.78], ["TopMetal2", 990.00, 108.78], ["TopMetal2", 1170.00, 108.78], ["TopMetal2", 1350.00, 108.78],
  ["TopMetal2", 1530.00, 108.78], ["TopMetal2", 1710.00, 108.78], ["TopMetal2", 1890.00, 108.78], ["TopMetal2", 2070.00, 108.78],
  ["TopMetal2", 2250.00, 108.78], ["TopMetal2", 2430.00, 108.78], ["TopMetal2", 2610.00, 108.78], ["TopMetal2", 2790.00, 108.78],
  ["TopMetal2", 2970.00, 108.78], ["TopMetal2", 3150.00, 108.78], ["TopMetal2", 3330.00, 108.78], ["TopMetal2", 3510.00, 108.78],
  ["TopMetal2", 3690.00, 108.78], ["TopMetal2", 3870.00, 108.78], ["TopMetal2", 4050.00, 108.78], ["TopMetal2", 4230.00, 108.78],
  ["TopMetal2", 4410.00, 108.78], ["TopMetal2", 4590.00, 108.78], ["TopMetal2", 4770.00, 108.78], ["TopMetal2", 4950.00, 108.78],
  ["TopMetal2", 5130.00, 108.78], ["TopMetal2", 5310.00, 108.78], ["TopMetal2", 5490.00, 108.78], ["TopMetal2", 90.00, 288.78],
  ["TopMetal2", 270.00, 288.78], ["TopMetal2", 450.00, 288.78], ["TopMetal2", 630.00, 288.78], ["TopMetal2", 810.00, 288.78],
  ["TopMetal2", 990.00, 288.78], ["TopMetal2", 1170.00, 288.78], ["TopMetal2", 1350.00, 288.78], ["TopMetal2", 1530.00, 288.78],
  ["TopMetal2", 1710.00, 288.78], ["TopMetal2", 1890.00, 288.78], ["TopMetal2", 2070.00, 288.78], ["TopMetal2", 2250.00, 288.78],
  ["TopMetal2", 2430.00, 288.78], ["TopMetal2", 2610.00, 288.78], ["TopMetal2", 2790.00, 288.78], ["TopMetal2", 2970.00, 288.78],
  ["TopMetal2", 3150.00, 288.78], ["TopMetal2", 3330.00, 288.78], ["TopMetal2", 3510.00, 288.78], ["TopMetal2", 3690.00, 288.78],
  ["TopMetal2", 3870.00, 288.78], ["TopMetal2", 4050.00, 288.78], ["TopMetal2", 4230.00, 288.78], ["TopMetal2", 4410.00, 288.78],
  ["TopMetal2", 4590.00, 288.78], ["TopMetal2", 4770.00, 288.78], ["TopMetal2", 4950.00, 288.78], ["TopMetal2", 5130.00, 288.78],
  ["TopMetal2", 5310.00, 288.78], ["TopMetal2", 5490.00, 288.78], ["TopMetal2", 90.00, 468.78], ["TopMetal2", 270.00, 468.78],
  ["TopMetal2", 450.00, 468.78], ["TopMetal2", 630.00, 468.78], ["TopMetal2", 810.00, 468.78], ["TopMetal2", 990.00, 468.78],
  ["TopMetal2", 1170.00, 468.78], ["TopMetal2", 1350.00, 468.78], ["TopMetal2", 1530.00, 468.78], ["TopMetal2", 1710.00, 468.78],
  ["TopMetal2", 1890.00, 468.78], ["TopMetal2", 2070.00, 468.78], ["TopMetal2", 2250.00, 468.78], ["TopMetal2", 2430.00, 468.78],
  ["TopMetal2", 2610.00, 468.78], ["TopMetal2", 2790.00, 468.78], ["TopMetal2", 2970.00, 468.78], ["TopMetal2", 3150.00, 468.78],
  ["TopMetal2", 3330.00, 468.78], ["TopMetal2", 3510.00, 468.78], ["TopMetal2", 3690.00, 468.78], ["TopMetal2", 3870.00, 468.78],
  ["TopMetal2", 4050.00, 468.78], ["TopMetal2", 4230.00, 468.78], ["TopMetal2", 4410.00, 468.78], ["TopMetal2", 4590.00, 468.78],
  ["TopMetal2", 4770.00, 468.78], ["TopMetal2", 4950.00, 468.78], ["TopMetal2", 5130.00, 468.78], ["TopMetal2", 5310.00, 468.78],
  ["TopMetal2", 5490.00, 468.78], ["TopMetal2", 90.00, 648.78], ["TopMetal2", 270.00, 648.78], ["TopMetal2", 450.00, 648.78],
  ["TopMetal2", 630.00, 648.78], ["TopMetal2", 810.00, 648.78], ["TopMetal2", 990.00, 648.78], ["TopMetal2", 1170.00, 648.78],
  ["TopMetal2", 1350.00, 648.78], ["TopMetal2", 1530.00, 648.78], ["TopMetal2", 1710.00, 648.78], ["TopMetal2", 1890.00, 648.78],
  ["TopMetal2", 2070.00, 648.78], ["TopMetal2", 2250.00, 648.78], ["TopMetal2", 2430.00, 648.78], ["TopMetal2", 2610.00, 648.78],
  ["TopMetal2", 2790.00, 648.78], ["TopMetal2", 2970.00, 648.78], ["TopMetal2", 3150.00, 648.78], ["TopMetal2", 3330.00, 648.78],
  ["TopMetal2", 3510.00, 648.78], ["TopMetal2", 3690.00, 648.78], ["TopMetal2", 3870.00, 648.78], ["TopMetal2", 4050.00, 648.78],
  ["TopMetal2", 4230.00, 648.78], ["TopMetal2", 4410.00, 648.78], ["TopMetal2", 4590.00, 648.78], ["TopMetal2", 4770.00, 648.78],
  ["TopMetal2", 4950.00, 648.78], ["TopMetal2", 5130.00, 648.78], ["TopMetal2", 5310.00, 648.78], ["TopMetal2", 5490.00, 648.78],
]
# VSS: 90 bumps
sources.VSS = [
  ["TopMetal2", 180.00, 198.78], ["TopMetal2", 360.00, 198.78], ["TopMetal2", 540.00, 198.78], ["TopMetal2", 720.00, 198.78],
  ["TopMetal2", 900.00, 198.78], ["TopMetal2", 1080.00, 198.78], ["TopMetal2", 1260.00, 198.78], ["TopMetal2", 1440.00, 198.78],
  ["TopMetal2", 1620.00, 198.78], ["TopMetal2", 1800.00, 198.78], ["TopMetal2", 1980.00, 198.78], ["TopMetal2", 2160.00, 198.78],
  ["TopMetal2", 2340.00, 198.78], ["TopMetal2", 2520.00, 198.78], ["TopMetal2", 2700.00, 198.78], ["TopMetal2", 2880.00, 198.78],
  ["TopMetal2", 3060.00, 198.78], ["TopMetal2", 3240.00, 198.78], ["TopMetal2", 3420.00, 198.78], ["TopMetal2", 3600.00, 198.78],
  ["TopMetal2", 3780.00, 198.78], ["TopMetal2", 3960.00, 198.78], ["TopMetal2", 4140.00, 198.78], ["TopMetal2", 4320.00, 198.78],
  ["TopMetal2", 4500.00, 198.78], ["TopMetal2", 4680.00, 198.78], ["TopMetal2", 4860.00, 198.78], ["TopMetal2", 5040.00, 198.78],
  ["TopMetal2", 5220.00, 198.78], ["TopMetal2", 5400.00, 198.78], ["TopMetal2", 180.00, 378.78], ["TopMetal2", 360.00, 378.78],
  ["TopMetal2", 540.00, 378.78], ["TopMetal2", 720.00, 378.78], ["TopMetal2", 900.00, 378.78], ["TopMetal2", 1080.00, 378.78],
  ["TopMetal2", 1260.00, 378.78], ["TopMetal2", 1440.00, 378.78], ["TopMetal2", 1620.00, 378.78], ["TopMetal2", 1800.00, 378.78],
  ["TopMetal2", 1980.00, 378.78], ["TopMetal2", 2160.00, 378.78], ["TopMetal2", 2340.00, 378.78], ["TopMetal2", 2520.00, 378.78],
  ["TopMetal2", 2700.00, 378.78], ["TopMetal2", 2880.00, 378.78], ["TopMetal2", 3060.00, 378.78], ["TopMetal2", 3240.00, 378.78],
  ["TopMetal2", 3420.00, 378.78], ["TopMetal2", 3600.00, 378.78], ["TopMetal2", 3780.00, 378.78], ["TopMetal2", 3960.00, 378.78],
  ["TopMetal2", 4140.00, 378.78], ["TopMetal2", 4320.00, 378.78], ["TopMetal2", 4500.00, 378.78], ["TopMetal2", 4680.00, 378.78],
  ["TopMetal2", 4860.00, 378.78], ["TopMetal2", 5040.00, 378.78], ["TopMetal2", 5220.00, 378.78], ["TopMetal2", 5400.00, 378.78],
  ["TopMetal2", 180.00, 558.78], ["TopMetal2", 360.00, 558.78], ["TopMetal2", 540.00, 558.78], ["TopMetal2", 720.00, 558.78],
  ["TopMetal2", 900.00, 558.78], ["TopMetal2", 1080.00, 558.78], ["TopMetal2", 1260.00, 558.78], ["TopMetal2", 1440.00, 558.78],
  ["TopMetal2", 1620.00, 558.78], ["TopMetal2", 1800.00, 558.78], ["TopMetal2", 1980.00, 558.78], ["TopMetal2", 2160.00, 558.78],
  ["TopMetal2", 2340.00, 558.78], ["TopMetal2", 2520.00, 558.78], ["TopMetal2", 2700.00, 558.78], ["TopMetal2", 2880.00, 558.78],
  ["TopMetal2", 3060.00, 558.78], ["TopMetal2", 3240.00, 558.78], ["TopMetal2", 3420.00, 558.78], ["TopMetal2", 3600.00, 558.78],
  ["TopMetal2", 3780.00, 558.78], ["TopMetal2", 3960.00, 558.78], ["TopMetal2", 4140.00, 558.78], ["TopMetal2", 4320.00, 558.78],
  ["TopMetal2", 4500.00, 558.78], ["TopMetal2", 4680.00, 558.78], ["TopMetal2", 4860.00, 558.78], ["TopMetal2", 5040.00, 558.78],
  ["TopMetal2", 5220.00, 558.78], ["TopMetal2", 5400.00, 558.78],
]
# bumps end
