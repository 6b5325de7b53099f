# ssc_top, derates, port budgets and exceptions shared by both modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Compute period of the grade, which bounds the crossings
source constraints/ssc_grade.sdc

# Neighbouring blocks
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival fabric_clk]

# Sensor and weight interface, west edge
set west_inputs [get_ports {sens_valid sens_data* wgt_valid wgt_data* wgt_bank}]
set_input_delay {*}$compute -max 3.5 $west_inputs
set_input_delay {*}$compute -min 0.0 $west_inputs
set_output_delay {*}$compute -max 3.9 [get_ports {sens_ready wgt_ready}]
set_output_delay {*}$compute -min 0.0 [get_ports {sens_ready wgt_ready}]

# Actuator interface and status, east edge
set east_outputs [get_ports {act_valid act_data* stat_error*}]
set_output_delay {*}$compute -max 3.9 $east_outputs
set_output_delay {*}$compute -min 0.0 $east_outputs
set_input_delay {*}$compute -max 3.5 [get_ports act_ready]
set_input_delay {*}$compute -min 0.0 [get_ports act_ready]

# Refill stream, north edge
# It comes from the fabric crossbar across the die, so refill_ready gets the
# same 8.0 ns as the data.
set north_inputs [get_ports {refill_valid refill_last refill_data*}]
set_input_delay {*}$fabric -max 8.0 $north_inputs
set_input_delay {*}$fabric -min 0.0 $north_inputs
set_output_delay {*}$fabric -max 8.0 [get_ports refill_ready]
set_output_delay {*}$fabric -min 0.0 [get_ports refill_ready]

# Resets
# Both resets are asserted asynchronously and released through two-flop
# synchronizers in their own domain, and fabric_rst_n also reaches the
# compute side as a level through ssc_sync. The bound keeps the raw reset's
# tree within one compute period. Hold is not checked on it, because in
# functional use only the synchronizers' first stages sample its release, and
# they are there to absorb metastability.
set_max_delay -ignore_clock_latency $compute_period -from [get_ports {rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# Crossings between clk and fabric_clk
# The refill FIFO passes Gray pointers each way through ssc_sync and its words
# are read on clk once the write pointer has crossed. Paths are bounded to one
# compute period, the shorter of the two, so the bits of a pointer arrive
# within one cycle of each other and a word has settled before its pointer
# leaves the synchronizer. Hold is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency $compute_period -from [get_clocks clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $compute_period -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
