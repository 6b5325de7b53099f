# Compute period of the speed grade
# SSC_GRADE selects the grade, and 115 MHz is the default. The setup
# uncertainty of 0.261 ns is the specification's for 115 MHz and stays in the
# faster grade, where 3% of the period would be less.
set grade 115
if {[info exists ::env(SSC_GRADE)]} {
  set grade $::env(SSC_GRADE)
}
switch -- $grade {
  115 { set compute_period 8.695 }
  135 { set compute_period 7.407 }
  default { error "SSC_GRADE is 115 or 135, not $grade" }
}
