# ssc_top_row layout settings for the stock flow
# The row derivative takes the two-row top's settings stage by stage and
# changes only what the outline decides: floorplan, keep-outs, pins, the
# clock trunk and the control nets.

ROW_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROW_FLOW)/../ssc_top/config.mk

# Floorplan
# Six tiles in one row on the south edge, and a spine of 45 rows above them.
# No wire runs down a channel, so the channels are 10 um and the spine gets
# the width that they give back.
export PRE_FLOORPLAN_TCL = $(ROW_FLOW)/floorplan.tcl
export TOP_CHANNEL = 10
export TOP_SPINE_ROWS = 45
export PRE_MACRO_PLACE_TCL = $(ROW_FLOW)/keepouts.tcl

# Pins
# pins.tcl places every pin by edge from the tiles and the spine
export IO_CONSTRAINTS = $(ROW_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(ROW_FLOW)/pins.tcl

# Drivers of all six tiles
# The compute reset's synchronizer, the sequencer's commands and the
# broadcast's registers are held at the middle of the row during global
# placement, and the blend's result select at the blend's west end, since
# the wire length alone does not pull them there (anchors.tcl).
export PRE_GLOBAL_PLACE_TCL = $(ROW_FLOW)/anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(ROW_FLOW)/post_global_place.tcl
export TOP_ANCHORS = 0.5:u_rst_sync.* 0.5:u_sequencer.cmd_start* 0.5:u_sequencer.cfg_slot_map* \
  0.5:u_broadcast.op_data* 0.6:u_blend.select_data* 0.6:u_blend.select_valid* 0.6:u_blend.u_select_gate*
export TOP_ANCHOR_ROWS = 6

# Control nets to the tiles
# The sequencer's commands, the tiles' reset and the test pins run up to
# 2.8 mm to the farthest tile, so each net gets a chain of buffers with one
# buffer beside each tile, one chain on each side of the driver, and every
# port buffer is moved to its pin.
export PRE_RESIZE_TCL = $(TOP_FLOW)/pre_resize.tcl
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

# Repair after the tree
# Sign-off's extraction read the long select nets into the broadcast
# registers up to 0.65 ns slower than the flow's estimate (run 029), so the
# repair after the tree works to a setup margin of 0.8 ns.
export SETUP_SLACK_MARGIN = 0.8
