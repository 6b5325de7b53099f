# ssc_tile, derates and port budgets shared by both modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Spine buffers and wire
# Every input, the clock too, comes from a buffer of the top, and every
# output drives the first stretch of the spine's wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command, operands and refill bus from the spine
# rst_n is released by the top's reset synchronizer, so it is timed like data.
set spine_data [get_ports {rst_n cmd_start cfg_slot_map* op_data* wr_en wr_addr* wr_data*}]
set_input_delay {*}$outside -max 3.0 $spine_data
set_input_delay {*}$outside -min 0.3 $spine_data

# Results to the blend select
set_output_delay {*}$outside -max 3.5 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data*}]
