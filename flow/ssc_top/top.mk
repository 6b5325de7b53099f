# ssc_top, from the tile's views to GDS and sign-off
# Included by the project's Makefile after the tile's rules, whose stamp and
# unmatched_constraints it uses.

# Layout of the top
# TOP_LAYOUT=two_rows is the top of releases 1.0 to 1.4, with the tiles in two
# rows of three. TOP_LAYOUT=row builds the row derivative of release 1.5,
# ssc_top_row, with the six tiles in one row, in either grade on that grade's
# tile. It is laid out from the copy of the RTL with the map re-send patch
# applied (eco/eco.mk), in a folder of its own, and its flow settings and
# scripts add to the two-row top's.
# The 12-slot derivative (SLOTS=12) is laid out in the two-row outline from
# its own patched copy, and its settings and scripts add to the two-row top's
# as well.
TOP_LAYOUT ?= two_rows
ifeq ($(TOP_LAYOUT)-$(SLOTS),two_rows-6)
TOP := $(BUILD)/$(TOP_MODULE)
TOP_NAME := ssc_top
TOP_CONFIG := flow/ssc_top/config.mk
TOP_SOURCES :=
TOP_LAYOUT_FILES :=
else ifeq ($(TOP_LAYOUT)-$(SLOTS),two_rows-12)
TOP := $(BUILD)/$(TOP_MODULE)
TOP_NAME := ssc_top_12slot
TOP_CONFIG := flow/ssc_top_12slot/config.mk
TOP_SOURCES := $(SLOT12_SOURCES)/
TOP_LAYOUT_FILES := flow/ssc_top/config.mk $(sort $(wildcard flow/ssc_top_12slot/*.tcl))
else ifeq ($(TOP_LAYOUT)-$(SLOTS),row-6)
TOP := $(BUILD)/ssc_top_row
TOP_NAME := ssc_top_row
TOP_CONFIG := flow/ssc_top_row/config.mk
TOP_SOURCES := build/map_resend/
TOP_LAYOUT_FILES := flow/ssc_top/config.mk $(sort $(wildcard flow/ssc_top_row/*.tcl)) flow/slow_wire_rc.tcl flow/strong_drivers.tcl flow/layer_rc.tcl flow/ssc_top/eco_tile_pins.tcl \
  flow/spef_scale.py
else
$(error TOP_LAYOUT is two_rows or row, and the row only with SLOTS=6, not $(TOP_LAYOUT) with SLOTS=$(SLOTS))
endif

TOP_RTL := rtl/ssc_sync.sv rtl/ssc_reset_sync.sv rtl/ssc_clock_gate.sv \
  rtl/ssc_refill_fifo.sv rtl/ssc_packet_decoder.sv rtl/ssc_input_stage.sv \
  rtl/ssc_broadcast.sv rtl/ssc_sequencer.sv rtl/ssc_blend.sv rtl/$(TOP_MODULE).sv
TOP_SDC := constraints/ssc_grade.sdc constraints/ssc_top_func.sdc constraints/ssc_top_shift.sdc constraints/ssc_top_ports.sdc
TOP_SYNTH_RTL := $(addprefix $(TOP_SOURCES),$(TOP_RTL))
TOP_RESULTS = $(TOP)/results/ihp-sg13g2/$(TOP_MODULE)/base
TOP_ECO_RESULTS = $(TOP)/results/ihp-sg13g2/$(TOP_MODULE)/eco
TOP_LOGS = $(TOP)/logs/ihp-sg13g2/$(TOP_MODULE)/base
TOP_REPORTS = $(TOP)/reports/ihp-sg13g2/$(TOP_MODULE)/base
TOP_CORES := 6

# Tile views
# TILE_VIEWS=placed times the tiles by an abstract of the placed tile, which
# lets the top go ahead before the tile is routed, as the landing checks do.
# TILE_VIEWS=final takes the routed tile's own views and GDS, and sign-off
# builds the top on them.
TILE_VIEWS ?= placed
TILE_PLACED_VIEWS := $(TOP)/abstract
ifeq ($(TILE_VIEWS),final)
TILE_ABSTRACT := $(TILE)/abstract
TILE_LAYOUT := $(TILE)/final/$(TILE_MODULE).def
TILE_GDS_ARGS := TILE_GDS=$(abspath $(TILE)/final/$(TILE_MODULE).gds)
else
TILE_ABSTRACT := $(TILE_PLACED_VIEWS)
TILE_LAYOUT :=
TILE_GDS_ARGS := GDS_ALLOW_EMPTY='$(TILE_MODULE)|RM_IHPSG13_.*'
endif

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP)/synth/$(TOP_MODULE).v) TILE_ABSTRACT=$(abspath $(TILE_ABSTRACT)) \
  $(TILE_GDS_ARGS) $(FLOW_TOOLS)

.PHONY: abstract-tile-placed synth-top floorplan-top place-top early-top
.PHONY: cts-top grt-top route-top eco-top final-top signoff-top
abstract-tile-placed: $(TILE_PLACED_VIEWS)/$(TILE_MODULE).lef
synth-top: $(TOP)/synth/$(TOP_MODULE).v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP)/placed.def
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
eco-top: $(TOP_ECO_RESULTS)/5_route.odb
final-top: $(TOP)/final/$(TOP_MODULE).def

# Every step of the top runs on the top's own share of the machine
$(TOP)/%: private NUM_CORES := $(TOP_CORES)

# Tile abstract from its placed database
# One Liberty view a corner, each from a session with only that corner's
# libraries, so that the fast view keeps the fast clock-to-output. The tile's
# constraints are read with the test pins free, so that the top's shift mode
# finds arcs on scan_in and scan_out, and without set_driving_cell, whose
# cell would be counted into every arc.
TILE_PLACED ?= $(TILE_RESULTS)/3_place.odb
TILE_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
TILE_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
TILE_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib

$(TOP)/stamps/abstract: FORCE
	$(call stamp,$(TILE_PLACED) $(TILE_SDC) flow/ssc_top/abstract.tcl)

$(TILE_PLACED_VIEWS)/$(TILE_MODULE).lef: $(TOP)/stamps/abstract
	mkdir -p $(@D)
	awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; next} {print}' \
	  constraints/ssc_tile_func.sdc | grep -v '^set_driving_cell' > $(@D)/$(TILE_MODULE).sdc
	for corner in fast typ slow; do \
	  case $$corner in \
	    fast) libs="$(TILE_LIBS_fast)" ;; \
	    typ) libs="$(TILE_LIBS_typ)" ;; \
	    slow) libs="$(TILE_LIBS_slow)" ;; \
	  esac; \
	  TILE_CORNER=$$corner TILE_LIBS="$$libs" TILE_DATABASE=$(TILE_PLACED) TILE_ABSTRACT_DIR=$(@D) \
	  TILE_ABSTRACT_SDC=$(@D)/$(TILE_MODULE).sdc TILE_MACRO_LEFS=$(KIT_SRAM)/lef/$(SRAM).lef \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCAN_FREE=1 \
	    $(pnr) flow/ssc_top/abstract.tcl > $(@D)/$$corner.log 2>&1; \
	done

# Synthesis
# The tile is a black box, timed by its slow view, which is read last.
$(TOP)/stamps/synth: $(TILE_ABSTRACT)/$(TILE_MODULE).lef $(if $(TOP_SOURCES),$(TOP_SOURCES)applied) FORCE
	$(call stamp,$(TOP_SYNTH_RTL) $(TOP_SDC) $(SLOW_LIBS) $(TILE_ABSTRACT)/$(TILE_MODULE)_slow.lib tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

$(TOP)/synth/$(TOP_MODULE).v: $(TOP)/stamps/synth
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP_MODULE) SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_SDC=constraints/ssc_top_func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_LIBS="$(SLOW_LIBS) $(TILE_ABSTRACT)/$(TILE_MODULE)_slow.lib" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" NUM_CORES=$(NUM_CORES) FLOW_SCAN_FREE=1 \
	  $(synthesize) > $(@D)/synth.log 2>&1
	awk '$$3 ~ /^sg13g2_/ {print $$3, $$1}' $(@D)/cells.rpt > $(@D)/top_cells.txt
	cat $(@D)/results.rpt

# Floorplan, scan swap and power grid
$(TOP)/stamps/floorplan: $(TOP)/synth/$(TOP_MODULE).v FORCE
	$(call stamp,$< $(TOP_SDC) $(TILE_ABSTRACT)/$(TILE_MODULE).lef $(TOP_CONFIG) flow/ssc_top/floorplan.tcl \
	  flow/ssc_top/keepouts.tcl flow/ssc_top/pins.tcl flow/ssc_top/pins_released.tcl flow/ssc_top/pdn.tcl flow/ssc_top/tracks.tcl flow/scan_swap.tcl $(TOP_LAYOUT_FILES))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(TOP_FLOW) do-yosys do-1_synth
	$(call unmatched_constraints,$(TOP_LOGS)/1_synth.log)
	$(TOP_FLOW) do-floorplan

# Global placement, scan stitch, repair and detailed placement
# Placed timing is then reported at the slow corner in both modes, with the
# test pins held as sign-off holds them.
$(TOP)/stamps/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_CONFIG) flow/scan_stitch.tcl flow/spares.tcl flow/post_global_place.tcl flow/ssc_top/check_constraints.tcl flow/placed_checks.tcl \
	  flow/ssc_top/report_place.tcl flow/ssc_top/pre_resize.tcl flow/ssc_top/control_nets.tcl \
	  flow/ssc_top/port_buffers.tcl $(TOP_LAYOUT_FILES),$(SSC_GRADE))

$(TOP_RESULTS)/3_place.odb: $(TOP)/stamps/place
	$(TOP_FLOW) do-place

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_place.def $@
	cp $(TOP_RESULTS)/3_place.v $(TOP)/placed.v
	for mode in func shift; do \
	  TOP_MODE=$$mode TOP_DATABASE=$< TOP_REPORTS=$(TOP)/place TILE_ABSTRACT=$(TILE_ABSTRACT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(pnr) flow/ssc_top/report_place.tcl > $(TOP)/place_$$mode.log 2>&1; \
	done
	cat $(TOP)/place/func/summary.rpt

# Equivalence of the placed top with the RTL that it was synthesized from.
# The tiles are black boxes by their slow view on both sides, and scan_en is
# held low, since the RTL has no chains of its own.
.PHONY: equiv-top
equiv-top: $(TOP)/equiv/placed/pass

$(TOP)/equiv/placed/pass: $(TOP)/placed.def $(TOP_SYNTH_RTL)
	$(call equivalence,$(TOP_MODULE),clk fabric_clk,$(TOP_SYNTH_RTL),$(SLOW_LIBS) $(TILE_ABSTRACT)/$(TILE_MODULE)_slow.lib,$(TOP)/placed.v,$(TOP)/synth/stages,$(@D),scan_in:scan_en:scan_out)
	touch $@

early-top: $(TOP)/placed.def
	signoff run signoff/$(TOP_NAME).toml --early $< $(SIGNOFF_TOP_GRADE) -D tile_views=$(TILE_ABSTRACT)

# Clock tree
# Both trunks and the taps are built by clock_trunk.tcl, the leaves by the
# tree builder, and the taps are balanced against each other and against the
# tiles' insertion delay before repair.
$(TOP)/stamps/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$< $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) $(TOP_CONFIG) $(TILE_ABSTRACT)/$(TILE_MODULE)_slow.lib \
	  flow/ssc_top/clock_trunk.tcl flow/ssc_top/balance_tree.tcl flow/ssc_top/post_cts.tcl $(TOP_LAYOUT_FILES))

$(TOP_RESULTS)/4_cts.odb: $(TOP)/stamps/cts
	$(TOP_FLOW) do-cts
	cat $(TOP_REPORTS)/4_clock_balance.rpt

# Global routing
# Detailed routing starts only from a global route that leaves no gcell edge
# over its tracks. Edges over the adjusted capacity that still have free
# tracks are allowed.
$(TOP)/stamps/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) flow/ssc_top/global_route.tcl flow/ssc_top/tile_antennas.tcl $(TOP_LAYOUT_FILES))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP)/stamps/grt
	$(TOP_FLOW) do-5_1_grt
	@$(call routable,$(TOP_LOGS)/5_1_grt.log)

# Detailed routing and fill cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed database
# eco.tcl repairs what the extracted timing and the router's last checks
# show, and writes the result as the routed database of the flow variant
# eco, from which the final steps run. Where a layout's settings give
# ECO_ROUNDS, the stage runs again on its own result, each round from a
# fresh extraction, until a round has nothing to repair or the rounds are
# spent.
ECO_ROUNDS = $(or $(shell sed -n 's/^export ECO_ROUNDS = //p' $(TOP_CONFIG)),1)
TOP_ECO_REPORT = $(TOP)/reports/ihp-sg13g2/$(TOP_MODULE)/eco/5_eco.rpt
$(TOP)/stamps/eco: $(TOP_RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) flow/ssc_top/eco.tcl flow/ssc_top/eco_tile_pins.tcl $(TOP_LAYOUT_FILES))

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP)/stamps/eco
	rm -f $@
	if [ $(ECO_ROUNDS) = 1 ]; then \
	  $(TOP_FLOW) FLOW_VARIANT=eco ECO_SOURCE=$(abspath $(TOP_RESULTS)) RUN_SCRIPT=$(abspath flow/ssc_top/eco.tcl) \
	    RUN_LOG_NAME_STEM=5_eco run; \
	else \
	  source=$(abspath $(TOP_RESULTS)); \
	  for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    $(TOP_FLOW) FLOW_VARIANT=eco ECO_SOURCE=$$source ECO_ROUND=$$round RUN_SCRIPT=$(abspath flow/ssc_top/eco.tcl) \
	      RUN_LOG_NAME_STEM=5_eco_$$round run; \
	    source=$(abspath $(TOP_ECO_RESULTS)); \
	    if tail -1 $(TOP_ECO_REPORT) | grep -q "^nothing to repair"; then break; fi; \
	  done; \
	fi
	test -f $@
	cat $(TOP_ECO_REPORT)

# Final reports, GDS and the files that sign-off reads
# The platform's layer map puts pin shapes on the drawing datatype of their
# layer as well as on the pin datatype, so the kit's decks see them as they
# are.
$(TOP)/final/$(TOP_MODULE).def: $(TOP_ECO_RESULTS)/5_route.odb $(TILE_LAYOUT) flow/def_paths.py
	$(TOP_FLOW) FLOW_VARIANT=eco do-final do-gds
	mkdir -p $(@D)
	python3 flow/def_paths.py $(TOP_ECO_RESULTS)/6_final.def $@
	cp $(TOP_ECO_RESULTS)/6_final.v $(@D)/$(TOP_MODULE).v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(@D)/$(TOP_MODULE).spef
	cp $(TOP_ECO_RESULTS)/6_final.gds $(@D)/$(TOP_MODULE).gds

# Pins of release 1.0 for the 135 MHz grade
# make released-pins writes flow/ssc_top/pins_released.tcl from the 115 MHz
# grade's final top, and the faster grade places its pins from that file.
.PHONY: released-pins
released-pins:
	test "$(GRADE)" = 115
	tclsh flow/released_pins.tcl $(TOP)/final/$(TOP_MODULE).def flow/ssc_top/pins_released.tcl

# Bump positions
# Sign-off feeds its IR analysis at the bumps listed in the top's
# configuration. make bumps writes them from the placed outline, and
# check-bumps fails where they do not fit the outline of the layout.
.PHONY: bumps check-bumps test-bumps
BUMPS_DEF ?= $(TOP)/placed.def
BUMPS_TOML := signoff/$(TOP_NAME)_bumps.toml
bumps: $(TOP)/placed.def
	tclsh flow/ssc_top/bumps.tcl $< $(BUMPS_TOML)

check-bumps: $(BUMPS_DEF)
	tclsh flow/ssc_top/bumps.tcl $< $(BUMPS_TOML) --check

test-bumps: $(TOP)/placed.def
	mkdir -p $(TOP)/bumps_test
	awk '/^DIEAREA/ {$$7 = $$7 + 180000} {print}' $< > $(TOP)/bumps_test/wider.def
	if tclsh flow/ssc_top/bumps.tcl $(TOP)/bumps_test/wider.def $(BUMPS_TOML) --check; then \
	  echo "check-bumps passed on a die 180 um wider"; exit 1; fi
	echo "check-bumps failed on a die 180 um wider, as it must"

# Sign-off of the top, after the tile's, on the routed tile's views
# make signoff runs it after the tile's own sign-off.
signoff-top: final-tile
	$(MAKE) --no-print-directory final-top TILE_VIEWS=final
	$(MAKE) --no-print-directory check-bumps TILE_VIEWS=final BUMPS_DEF=$(TOP)/final/$(TOP_MODULE).def
	signoff run signoff/$(TOP_NAME).toml $(SIGNOFF_TOP_GRADE) $(SIGNOFF_ARGS)

# Final layout picture
# The clock trunks are marked, and in the 135 MHz grade also the buffer
# chains of the control nets. The branches behind the clock gates are drawn
# in a colour of their own, and a second picture leaves out the logic cells
# to show the clock trees alone.
PICTURE_TOP_MARK := clk_* fabric_clk_* $(if $(filter 135,$(GRADE)),control_*)
# Pictures of earlier releases keep their names, so the release notes can
# show each release's layout.
PICTURE_RELEASE := $(if $(filter row,$(TOP_LAYOUT)),1_8,$(if $(filter 12,$(SLOTS)),1_6,1_4))
.PHONY: pictures-top
pictures-top:
	$(MAKE) --no-print-directory final-top TILE_VIEWS=final
	mkdir -p runs/pictures
	$(call picture,$(PICTURE_LEFS) $(TILE)/abstract/$(TILE_MODULE).lef,$(TOP)/final/$(TOP_MODULE).def,runs/pictures/$(TOP_NAME)_$(PICTURE_RELEASE)$(VARIANT).png,800,clk fabric_clk,$(PICTURE_TOP_MARK),1)
	$(call picture,$(PICTURE_LEFS) $(TILE)/abstract/$(TILE_MODULE).lef,$(TOP)/final/$(TOP_MODULE).def,runs/pictures/$(TOP_NAME)_clocks_$(PICTURE_RELEASE)$(VARIANT).png,800,clk fabric_clk,$(PICTURE_TOP_MARK),1,0)
	rm -f runs/pictures/*.log

# Placed row with its held drivers
# The cells that anchors.tcl held during global placement are drawn on top
# with their nets.
.PHONY: pictures-row-placed
pictures-row-placed: $(TOP)/placed.def
	test "$(TOP_LAYOUT)" = row
	mkdir -p runs/pictures
	$(call picture,$(PICTURE_LEFS) $(TILE_ABSTRACT)/$(TILE_MODULE).lef,$<,runs/pictures/ssc_top_row_placed.png,1400,,\
	  u_rst_sync.* u_sequencer.cmd_start* u_broadcast.op_data* u_blend.select_data*,0,1,1)
	rm -f runs/pictures/*.log

# Worst paths by class
# make paths takes the 50 worst setup paths of the placed tile and of the
# top after global routing, at the slow corner, and classes them together
# with those of the flat timing check where it has run. The layouts are read
# as they stand, and none is rebuilt.
PATHS := $(BUILD)/paths
.PHONY: paths
paths:
	test -f $(TILE_RESULTS)/3_place.odb && test -f $(TOP_RESULTS)/5_1_grt.odb
	mkdir -p $(PATHS)
	PATHS_LIBS=$(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib PATHS_DATABASE=$(TILE_RESULTS)/3_place.odb \
	  PATHS_SDC=constraints/ssc_tile_func.sdc PATHS_CLOCKS=ideal PATHS_PARASITICS=placement PATHS_COUNT=50 \
	  PATHS_OUT=$(PATHS)/tile_placed.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(pnr) flow/worst_paths.tcl > $(PATHS)/tile_placed.log 2>&1
	PATHS_LIBS=$(TILE_ABSTRACT)/$(TILE_MODULE)_slow.lib PATHS_DATABASE=$(TOP_RESULTS)/5_1_grt.odb \
	  PATHS_SDC=constraints/ssc_top_func.sdc PATHS_CLOCKS=propagated PATHS_PARASITICS=global_routing PATHS_COUNT=50 \
	  PATHS_OUT=$(PATHS)/top_global_route.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(pnr) flow/worst_paths.tcl > $(PATHS)/top_global_route.log 2>&1
	tclsh flow/path_classes.tcl $(PATHS)/tile_placed.tsv $(PATHS)/top_global_route.tsv \
	  $(wildcard $(LAYOUT_CHECKS)/flat/func_slow/worst_paths.tsv) | tee $(PATHS)/classes.txt

# Flow against sign-off
# make slack-table times the top's routed layout as the flow saw it at three
# stages (placement estimate after the tree, global routing estimate, the
# flow's own extraction of the final layout, as the ECO stage reads it at the
# slow corner) and lists the slack at sign-off's
# worst setup endpoints beside sign-off's, at the slow corner in the
# functional mode. The repair margin is read from this table. Sign-off must
# have run on the final layout first.
SLACKS := $(TOP)/slacks
SLACKS_SIGNOFF = $(SIGNOFF_OUT)/$(TOP_NAME)$(VARIANT)/timing/func/slow_1p08V_125C/sta.tsv
# A layout whose repairs take sign-off's slow-corner wire capacitance has
# its estimates read with the same factor, from its settings.
# A layout that takes the kit's via resistances has its estimates read with
# them as well.
SLACK_WIRE_CAP = $(shell sed -n 's/^export TOP_SLOW_WIRE_CAP = //p' $(TOP_CONFIG))
SLACK_LAYER_RC = $(if $(shell grep -l '^export LAYER_PARASITICS_FILE' $(TOP_CONFIG)),flow/layer_rc.tcl)
slack_paths = TOP_SLOW_WIRE_CAP=$(if $(filter spef,$(2)),,$(SLACK_WIRE_CAP)) \
  LAYER_PARASITICS_FILE=$(SLACK_LAYER_RC) TECH_LEF=$(TECH_LEF) \
  PATHS_LIBS=$(TILE_ABSTRACT)/$(TILE_MODULE)_slow.lib PATHS_DATABASE=$(1) PATHS_SDC=constraints/ssc_top_func.sdc \
  PATHS_CLOCKS=propagated PATHS_PARASITICS=$(2) PATHS_SPEF=$(3) PATHS_COUNT=100000 PATHS_OUT=$(SLACKS)/$(4).tsv \
  PLATFORM_DIR=$(PLATFORM_DIR) $(pnr) flow/worst_paths.tcl > $(SLACKS)/$(4).log 2>&1

.PHONY: slack-table test-slack-table
slack-table:
	test -f $(TOP_RESULTS)/4_cts.odb && test -f $(TOP_RESULTS)/5_1_grt.odb && test -f $(TOP_ECO_RESULTS)/6_final.odb
	test -f $(SLACKS_SIGNOFF)
	mkdir -p $(SLACKS)
	$(call slack_paths,$(TOP_RESULTS)/4_cts.odb,placement,,placement)
	$(call slack_paths,$(TOP_RESULTS)/5_1_grt.odb,global_routing,,global_route)
	$(call slack_paths,$(TOP_ECO_RESULTS)/6_final.odb,spef,$(TOP_ECO_RESULTS)/$(if $(SLACK_WIRE_CAP),5_eco_final_slow,6_final).spef,extracted)
	python3 flow/slack_table.py $(SLACKS_SIGNOFF) placement=$(SLACKS)/placement.tsv \
	  global_route=$(SLACKS)/global_route.tsv extracted=$(SLACKS)/extracted.tsv --out $(SLACKS)/table.tsv

# Power estimate of a stage
# make power-estimate ESTIMATE_STAGE=cts (or grt) gives the workload power of
# the top's own cells by class at that stage, with the pin activity of the
# top's last sign-off power run, so that a layout change can be judged before
# routing. The layout is read as it stands, and none is rebuilt.
ESTIMATE_STAGE ?= cts
ESTIMATE_ACTIVITY ?= $(SIGNOFF_OUT)/$(TOP_NAME)$(VARIANT)/activity/activity.tcl
ESTIMATE := $(TOP)/estimate/$(ESTIMATE_STAGE)
.PHONY: power-estimate
power-estimate:
	test -f $(ESTIMATE_ACTIVITY)
	test -f $(TOP_RESULTS)/$(if $(filter cts,$(ESTIMATE_STAGE)),4_cts,5_1_grt).odb
	rm -rf $(ESTIMATE)
	mkdir -p $(ESTIMATE)
	ESTIMATE_LIBS=$(TILE_ABSTRACT)/$(TILE_MODULE)_typ.lib ESTIMATE_DATABASE=$(TOP_RESULTS)/$(if $(filter cts,$(ESTIMATE_STAGE)),4_cts,5_1_grt).odb \
	  ESTIMATE_CLOCKS=propagated ESTIMATE_SDC=constraints/ssc_top_func.sdc \
	  ESTIMATE_PARASITICS=$(if $(filter cts,$(ESTIMATE_STAGE)),placement,global_routing) \
	  ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_OUT=$(ESTIMATE) ESTIMATE_NAME=$(TOP_NAME)_$(ESTIMATE_STAGE) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(pnr) flow/power_estimate.tcl > $(ESTIMATE)/estimate.log 2>&1 || { tail -5 $(ESTIMATE)/estimate.log; exit 1; }
	python3 checks/power_groups.py $(ESTIMATE)/instances.tsv --netlist $(ESTIMATE)/netlist.v | tee $(ESTIMATE)/classes.rst

# A flow table whose endpoints are all renamed must be refused
test-slack-table:
	test -f $(SLACKS)/extracted.tsv
	sed '2,$$s/\t\([^\t]*\)$$/\tother.\1/' $(SLACKS)/extracted.tsv > $(SLACKS)/renamed.tsv
	if python3 flow/slack_table.py $(SLACKS_SIGNOFF) renamed=$(SLACKS)/renamed.tsv > $(SLACKS)/renamed.log 2>&1; then \
	  echo "the slack table passed a flow table with no endpoint of sign-off"; exit 1; fi
	cat $(SLACKS)/renamed.log
