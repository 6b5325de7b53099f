# ssc_top_row layout settings for the stock flow
# The row derivative takes the two-row top's settings stage by stage and
# changes only what the outline decides: floorplan, keep-outs, pins, the
# clock trunk and the control nets.

ROW_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROW_FLOW)/../ssc_top/config.mk

# Layer and via values
# Every stage, the ECO stage and the final extraction take the kit's via
# resistances in place of the platform's, which are a tenth of them
# (flow/layer_rc.tcl, run 039).
export LAYER_PARASITICS_FILE = $(ROW_FLOW)/../layer_rc.tcl

# Floorplan
# Six tiles in one row on the south edge, and a spine of 45 rows above them.
# No wire runs down a channel, so the channels are 10 um and the spine gets
# the width that they give back.
export PRE_FLOORPLAN_TCL = $(ROW_FLOW)/floorplan.tcl
export TOP_CHANNEL = 10
export TOP_SPINE_ROWS = 45
export PRE_MACRO_PLACE_TCL = $(ROW_FLOW)/keepouts.tcl

# Pins
# pins.tcl placed every pin of release 1.5 by edge from the tiles and the
# spine, and the pin placer followed the cells. The row's later layouts put
# every pin where release 1.5 has it, from the list that
# flow/released_pins.tcl wrote from release 1.5's final layout, so that the
# abstract stays release 1.5's.
export IO_CONSTRAINTS = $(ROW_FLOW)/pins_released.tcl
export PRE_IO_PLACEMENT_TCL = $(ROW_FLOW)/pins_released.tcl

# Drivers of all six tiles
# The compute reset's synchronizer, the sequencer's commands and the
# broadcast's registers are held at the middle of the row during global
# placement, and the blend's result select at the blend's west end, since
# the wire length alone does not pull them there (anchors.tcl).
export PRE_GLOBAL_PLACE_TCL = $(ROW_FLOW)/anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(ROW_FLOW)/post_global_place.tcl
# The sequencer's step counters drive the operand select ahead of the
# broadcast's registers, so they are held beside those (release 1.5 left
# them at the west end, on its worst setup path).
export TOP_ANCHORS = 0.5:u_rst_sync.* 0.5:u_sequencer.cmd_start* 0.5:u_sequencer.cfg_slot_map* \
  0.5:u_sequencer.step_* 0.5:u_broadcast.op_data* 0.6:u_blend.select_data* 0.6:u_blend.select_valid* \
  0.6:u_blend.u_select_gate*
export TOP_ANCHOR_ROWS = 6

# Control nets to the tiles
# The sequencer's commands, the tiles' reset and the test pins run up to
# 2.8 mm to the farthest tile, so each net gets a chain of buffers with one
# buffer beside each tile, one chain on each side of the driver, and every
# port buffer is moved to its pin.
export PRE_RESIZE_TCL = $(ROW_FLOW)/pre_resize.tcl
export TOP_CONTROL_PINS = cmd_start cfg_slot_map* rst_n scan_en test_mode
export TOP_CONTROL_BUFFER = sg13g2_buf_8
export TOP_CONTROL_SIDES = both
export TOP_PORT_BUFFER_INSET = 2

# Clock tree
# The trunk runs to the middle of the row, and the register tree halves the
# 5.5 mm spine down to eight slices of 692 um, with only the branches that
# lead to registers or clock gates. Sixteen slices built 16 tree buffers at
# the last level and padded every tap to the later gated branches, 1.5 mW
# in the trunk and 1.1 mW in pads (run 029).
export PRE_CTS_TCL = $(ROW_FLOW)/clock_trunk.tcl
export TOP_REGISTER_TAPS = 8

# The trunk and the register tree run 2.8 mm each way on sg13g2_buf_8, whose
# slew at 800 um is still under 0.2 ns, where sg13g2_buf_16 took 0.3 mW more
# for a shorter insertion that no budget asks for. The leaf trees put
# repeaters 400 um apart, not 200, which took 0.36 mW off the placement
# estimate. The pads ahead of the taps are delay cells where one lands the
# branch nearer the latest, in place of chains of up to seven buffers, and
# the taps themselves keep to buffers (run 035).
export TOP_TRUNK_BUFFER = sg13g2_buf_8
export CTS_BUF_DISTANCE = 400
export TOP_PAD_BUFFERS = sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
export TOP_TAP_SIZES = sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16

# Repair
# Sign-off's slow corner takes the extracted wire capacitance times 1.12
# (run 032), and the repairs at placement, after the tree and after global
# routing take the same factor (flow/slow_wire_rc.tcl). After the repairs
# every driver whose slew is over 0.75 ns is sized up, or buffered where its
# cell has no larger size (flow/strong_drivers.tcl), so that no weak driver
# is left on a long net, where the slew made the flow and sign-off differ
# most.
export TOP_SLOW_WIRE_CAP = 1.12
export TOP_DRIVER_SLEW = 0.75
export TOP_DRIVER_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export POST_CTS_TCL = $(ROW_FLOW)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ROW_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROW_FLOW)/post_global_route.tcl

# ECO on the routed database
# The ECO stage times the slow corner with the extraction's capacitance
# times the same factor and the fast corner with sign-off's 0.88, sizes up
# the drivers whose slew on the extraction is over ECO_DRIVER_SLEW, and
# repairs every endpoint under ECO_SETUP_MARGIN. Its slew limit is looser
# than the one before routing: at 0.75 ns the first round sized up about
# 800 drivers, and the row at 135 MHz then came out 0.03 mW over its counted
# power goal (run 041), while the slews that matter, such as release 1.7's
# 1.58 ns on the write bus into u_tile2, are well over 1.0 ns. With the kit's via
# resistances the flow's extraction reads every endpoint of release 1.7's
# row within 0.063 ns of sign-off, where it read the operand select 0.19 ns
# better before (run 039), so the margin covers that lead alone. Each round
# starts from a fresh extraction of the last, until one has nothing left to
# repair.
export ECO_SETUP_MARGIN = 0.07
export ECO_DRIVER_SLEW = 1.0
export TOP_FAST_WIRE_CAP = 0.88
export ECO_ROUNDS = 3

# Sign-off times an output against the register that the port budgets
# count from, and credits the clock trunk that the two share. A chip clocks
# the neighbour from a branch of its own tree and gives no such credit, and
# at 135 MHz act_data[4] came out 0.016 ns short at the chip level for
# that reason (run 043). The ECO stage therefore also times the outputs as
# the chip does.
export ECO_CHIP_OUTPUTS = 1

# The tile clock pins share 0.10 ns of skew. The tree stage balances them
# on placement estimates, which count no vias, and with the kit's via
# resistances the routed pins of the 135 MHz grade came out 0.25 ns apart,
# the middle tiles early (run 040). After global routing, and again in each
# ECO round on the extraction, a pin more than 0.02 ns early takes new sizes
# of the pads ahead of its tap and, where those do not reach, up to two more
# pads. An ECO round balances them only when they are more than 0.05 ns
# apart, half their share, since each round moves them by a few
# hundredths and every pad adds to the trunk's load.
export ECO_TILE_PIN_TOLERANCE = 0.02
export ECO_TILE_PIN_SPREAD = 0.05
export ECO_TILE_PIN_PADS = 2
export ECO_TILE_CLOCK_PIN = clk

# The top's registers share 0.25 ns of skew. The tree stage balanced their
# branches to 0.14 ns on placement estimates, and routing at 135 MHz left
# them 0.30 ns apart, the middle register taps late (run 041). After global
# routing, and in an ECO round when the branches' mean arrivals are more than
# 0.12 ns apart, they are balanced to within 0.05 ns by the same pads. Late
# branches take faster pads before early ones take more, and the loose
# tolerance leaves most pads as built, since each pad's toggling costs power
# that the row at 135 MHz does not have.
export ECO_BRANCH_SPREAD = 0.12
export ECO_BRANCH_TOLERANCE = 0.05
