# ssc_tile, functional mode

# Compute clock
source constraints/ssc_grade.sdc
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Test pins
# The layout flow sets FLOW_SCAN_FREE and leaves both pins free, so that its
# hold repair also covers the shift paths into the scan flops.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional use holds scan_en and test_mode low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/ssc_tile_ports.sdc

# Scan ports
# Nothing reads them in this mode. They get the budgets of the spine's other
# ports, so that the flow, which leaves the test pins free, times them too.
set_input_delay {*}$outside -max 3.0 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0.3 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 3.5 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
