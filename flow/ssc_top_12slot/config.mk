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
