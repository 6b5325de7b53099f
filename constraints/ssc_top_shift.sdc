# ssc_top, scan shift mode

# Shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.2 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.050 [get_clocks fabric_clk]

# Test pins
# The tester holds scan_en and test_mode high while it shifts.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/ssc_top_ports.sdc

# Scan ports
# Chains 0 to 5 pass through the tiles and 6 to 10 hold the top's compute
# flops, all on clk. Chain 11 holds the fabric_clk flops of the refill FIFO.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay {*}$compute -max 10.0 $compute_scan_in
set_input_delay {*}$compute -min 0.0 $compute_scan_in
set_output_delay {*}$compute -max 10.0 $compute_scan_out
set_output_delay {*}$compute -min 0.0 $compute_scan_out

set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[11]}]
