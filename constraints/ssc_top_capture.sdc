# ssc_top, scan capture mode

# Capture clocks
# The tester pulses one of the two clocks per pattern, never both, because
# the two trees are not balanced to each other.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.2 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.050 [get_clocks fabric_clk]

# Test pins
# The tester drops scan_en for the capture pulse.
set_case_analysis 0 [get_ports scan_en]
# test_mode stays high, which opens every clock gate and passes both raw
# resets to the registers.
set_case_analysis 1 [get_ports test_mode]

# Edge ports, resets and crossings
# The edge ports keep their budgets, since in capture they still face the
# neighbours' scan flops on the same clock. The crossings keep the functional
# bound and no hold check from the shared file. With one capture clock per
# pattern the other domain holds its shifted state, so no path between the
# clocks is launched and captured by one pulse. The resets keep their bound
# as well, since the tester holds them high around every capture pulse.
source constraints/ssc_top_ports.sdc

# Scan ports
# They run to the chip's test pins and the tester, so they keep the shift
# budgets of 10.0 ns. Chain 11 runs on fabric_clk.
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
