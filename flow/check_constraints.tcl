# Constraints on the stitched netlist: every endpoint and port is timed

# check_setup returns 0 when it finds a gap.
if {![check_setup -verbose]} {
  utl::error FLW 951 "check_setup found untimed ports, endpoints or clocks"
}
