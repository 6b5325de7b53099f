# ssc_top layout settings for the stock flow, by stage

export DESIGN_NAME = ssc_top
export DESIGN_NICKNAME = ssc_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_DIR)/flow/ssc_top

# Repeatable runs
export NUM_CORES = 8
export OR_SEED = 1

# Netlist and constraints
# The flow takes the synthesized netlist as it is. Its SDC leaves scan_en and
# test_mode free, so that placement and repair see the shift paths too.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ssc_top/synth/ssc_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/ssc_top_func.sdc
export FLOW_SCAN_FREE = 1

# Libraries
# The tiles are macros, timed by the abstract made from the tile's placed
# database, one Liberty file for each corner.
export TILE_ABSTRACT ?= $(PROJECT_DIR)/build/ssc_top/abstract
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/ssc_tile.lef
export ADDITIONAL_SLOW_LIBS = $(TILE_ABSTRACT)/ssc_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(TILE_ABSTRACT)/ssc_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(TILE_ABSTRACT)/ssc_tile_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# floorplan.tcl sets the outline from the tile's LEF and places the tiles
# before the stock step initializes the rows.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export TOP_CHANNEL = 30
export TOP_MARGIN = 30

# The tiles are placed already, and the soft blockages of keepouts.tcl
# stand in for halos. With the platform's 40 um halo the spine would lose a
# third of its rows.
export PRE_MACRO_PLACE_TCL = $(TOP_FLOW)/keepouts.tcl
export MACRO_PLACE_HALO = 0 0

# Scan swap
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Pins
# The pin script runs again ahead of the stock pin step, so that step keeps
# the same edges.
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export TOP_PIN_LAYERS_H = Metal3 Metal5
export TOP_PIN_LAYERS_V = Metal2 Metal4
export IO_PLACER_H = $(TOP_PIN_LAYERS_H)
export IO_PLACER_V = $(TOP_PIN_LAYERS_V)
export PLACE_PINS_ARGS = -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Global placement and scan stitch
# Chains 0 to 5 run through the tiles and are wired in the RTL. The top's own
# compute flops share chains 6 to 10, and the fabric_clk flops take chain 11.
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk:scan_in[6]:scan_out[6] clk:scan_in[7]:scan_out[7] \
  clk:scan_in[8]:scan_out[8] clk:scan_in[9]:scan_out[9] \
  clk:scan_in[10]:scan_out[10] fabric_clk:scan_in[11]:scan_out[11]
export SCAN_PORT_BUFFER = sg13g2_buf_2
export SCAN_BAND = 20
export SCAN_NOT_LAST = *_sync.stage\[0\]* *_sync.first*

# Repair and detailed placement
# The stitched netlist must time every endpoint and port, and the placed
# design must be legal with every supply pin on its net.
export PRE_RESIZE_TCL = $(TOP_FLOW)/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/placed_checks.tcl

# Routing layers
# Signals stay on Metal1 to Metal5. TopMetal1 and TopMetal2 carry power only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
