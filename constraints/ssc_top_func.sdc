# ssc_top, functional mode

# Compute clock
source constraints/ssc_grade.sdc
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Fabric clock
create_clock -name fabric_clk -period 16.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.480 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.050 [get_clocks fabric_clk]

# Test pins
# The layout flow sets FLOW_SCAN_FREE and leaves both pins free, so that its
# hold repair also covers the shift paths into the scan flops.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional use holds scan_en and test_mode low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/ssc_top_ports.sdc

# Scan ports
# They carry no data in this mode, but every port is timed, so they get the
# budgets of the edge ports. Chain 11 runs on fabric_clk.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$compute -max 3.5 $compute_scan_in
set_input_delay {*}$compute -min 0.0 $compute_scan_in
set_output_delay {*}$compute -max 3.9 $compute_scan_out
set_output_delay {*}$compute -min 0.0 $compute_scan_out
set_input_delay {*}$fabric -max 3.5 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 3.9 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[11]}]

# Test pins in the flow
# With the pins free they reach flops of both clocks. They hold still while
# the engine runs or shifts, so they get a nominal 1.0 ns, which leaves most
# of the cycle for their trees across the spine.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set test_pins [get_ports {scan_en test_mode}]
  set_input_delay {*}$compute -max 1.0 $test_pins
  set_input_delay {*}$compute -min 0.0 $test_pins
  set_input_delay {*}$fabric -max 1.0 $test_pins -add_delay
  set_input_delay {*}$fabric -min 0.0 $test_pins -add_delay
}
