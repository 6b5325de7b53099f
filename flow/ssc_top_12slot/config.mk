# ssc_top_12slot layout settings for the stock flow
# The 12-slot top takes the two-row top's settings and scripts stage by
# stage. Its outline follows from the taller tile, and its pins are placed
# by edge from the tiles and the spine, since no released pin list binds it.

TOP_12SLOT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_12SLOT_FLOW)/../ssc_top/config.mk

export DESIGN_NAME = ssc_top_12slot
export DESIGN_NICKNAME = ssc_top_12slot

# Tile views
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/ssc_tile_12slot.lef
export ADDITIONAL_SLOW_LIBS = $(TILE_ABSTRACT)/ssc_tile_12slot_slow.lib
export ADDITIONAL_FAST_LIBS = $(TILE_ABSTRACT)/ssc_tile_12slot_fast.lib
export ADDITIONAL_TYP_LIBS = $(TILE_ABSTRACT)/ssc_tile_12slot_typ.lib
export TILE_SLOW_LIB = $(TILE_ABSTRACT)/ssc_tile_12slot_slow.lib

# Pins
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl

# Control nets to the tiles
# The first routed top left the slot map and cmd_start to the west tiles on
# buf_1 and buf_2 repair buffers driving 190 to 360 fF, with slews of 1.1 to
# 1.4 ns. On such nets sign-off's slow-corner wire capacitance, 12% over the
# extraction's nominal, and the placement estimate's shorter wires moved the
# slack by up to 1.1 ns (run 032). Each control net therefore gets a chain of
# strong buffers, one beside each tile column, as in the 135 MHz grade.
export PRE_RESIZE_TCL = $(TOP_FLOW)/pre_resize.tcl
export TOP_CONTROL_PINS = cmd_start cfg_slot_map* rst_n scan_en test_mode
export TOP_CONTROL_BUFFER = sg13g2_buf_8
export TOP_PORT_BUFFER_INSET = 2
