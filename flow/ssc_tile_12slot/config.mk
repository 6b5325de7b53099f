# ssc_tile_12slot layout settings for the stock flow
# The 12-slot tile takes the released tile's settings and scripts stage by
# stage, with the 1024x64 SRAM and an outline of its own.

TILE_12SLOT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_12SLOT_FLOW)/../ssc_tile/config.mk

export DESIGN_NAME = ssc_tile_12slot
export DESIGN_NICKNAME = ssc_tile_12slot
export TILE_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist

# Floorplan
# The width sets the two-row top's outline at twice as wide as high within
# its area goal, and the height follows from the area at 58% (plan, section
# 12-slot derivative). No released outline binds this tile's rows.
export TILE_WIDTH = 1050
unexport TILE_ROWS
undefine TILE_ROWS
