# ssc_tile, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Test pins
# The tester holds scan_en and test_mode high while it shifts.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/ssc_tile_ports.sdc

# Scan ports
set_input_delay {*}$outside -max 10.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.3 [get_ports scan_in]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
