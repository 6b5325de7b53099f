# ssc_tile, scan capture mode

# Capture clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Test pins
# The tester drops scan_en for the capture pulse.
set_case_analysis 0 [get_ports scan_en]
# test_mode stays high, which opens the datapath clock gate.
set_case_analysis 1 [get_ports test_mode]

source constraints/ssc_tile_ports.sdc

# Scan ports
# They run to the top's scan ports and the tester, so they keep the shift
# budgets. The spine ports keep theirs from the shared file, because they
# still come from the top's flops on the same clock. rst_n comes straight
# from the top's reset pin in test mode, and the tester holds it high.
set_input_delay {*}$outside -max 10.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.3 [get_ports scan_in]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
