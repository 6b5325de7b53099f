# Bellingham-SSC: synthesis, layout and sign-off of the tile and the top

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Product
# SLOTS=6 builds the released products, whose tile ssc_tile holds six
# grid-point slots in a 512x64 SRAM. SLOTS=12 builds the 12-slot derivative of
# release 1.6 at 115 MHz: the tile ssc_tile_12slot with a 1024x64 SRAM and
# the two-row top ssc_top_12slot, from a copy of the RTL with the map re-send
# and the derivative's patches applied (derivative/12slot/derivative.mk), in
# folders under build/12slot.
SLOTS ?= 6
SLOT12_SOURCES := build/12slot/sources
ifeq ($(SLOTS),6)
TILE_MODULE := ssc_tile
TOP_MODULE := ssc_top
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TILE_SOURCES :=
TILE_CONFIG := flow/ssc_tile/config.mk
else ifeq ($(SLOTS),12)
TILE_MODULE := ssc_tile_12slot
TOP_MODULE := ssc_top_12slot
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
TILE_SOURCES := $(SLOT12_SOURCES)/
TILE_CONFIG := flow/ssc_tile_12slot/config.mk
else
$(error SLOTS is 6 or 12, not $(SLOTS))
endif
export TILE_MODULE TOP_MODULE
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib

.PHONY: all FORCE
all: place-tile
FORCE:

# Speed grade
# GRADE=115 builds the 115 MHz grade of release 1.0 and GRADE=135 the
# 135 MHz grade, in the same outline and pins. Each grade builds in its own
# folders and has its own sign-off runs, named after the level with the
# grade's variant. The constraints read the grade from SSC_GRADE.
# The SRAM clock lead is a grade's setting that the flat timing check needs
# as well, so it is set here for the tile's flow.
GRADE ?= 115
ifeq ($(GRADE),115)
BUILD := build
VARIANT :=
COMPUTE_PERIOD := 8.695
SRAM_CLOCK_LEAD := 0.1
SIGNOFF_GRADE :=
SIGNOFF_TOP_GRADE :=
else ifeq ($(GRADE),135)
BUILD := build/grade135
VARIANT := -135
COMPUTE_PERIOD := 7.407
SRAM_CLOCK_LEAD := 0.2
SIGNOFF_GRADE := -D grade=135 -D variant=$(VARIANT) -D build=$(BUILD)
SIGNOFF_TOP_GRADE = $(SIGNOFF_GRADE) -D top_design=designs/$(TOP_NAME)$(VARIANT).json
else
$(error GRADE is 115 or 135, not $(GRADE))
endif
ifeq ($(SLOTS),12)
ifneq ($(GRADE),115)
$(error the 12-slot derivative is built at 115 MHz only)
endif
BUILD := build/12slot
endif
export SSC_GRADE := $(GRADE)
SIGNOFF_OUT := build/signoff

# Content stamps
# A stage's stamp holds a hash of the contents of its inputs and of its
# settings, and is rewritten only when that hash changes. A stage therefore
# reruns when what it reads changes, never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)' '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# A constraint that names nothing is only a warning to the timer, so the
# stage log is searched for one.
define unmatched_constraints
	@if grep -E "not found\.|does nothing" $(1); then echo "constraints name objects that do not exist"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Tile

TILE := $(BUILD)/$(TILE_MODULE)
TILE_RTL := $(addprefix $(TILE_SOURCES),rtl/ssc_clock_gate.sv rtl/ssc_sram.sv rtl/ssc_feeder.sv rtl/ssc_lane.sv \
  rtl/ssc_reduce.sv rtl/ssc_accumulator.sv rtl/$(TILE_MODULE).sv)
TILE_SDC := constraints/ssc_grade.sdc constraints/ssc_tile_func.sdc constraints/ssc_tile_ports.sdc
TILE_RESULTS = $(TILE)/results/ihp-sg13g2/$(TILE_MODULE)/base
TILE_LOGS = $(TILE)/logs/ihp-sg13g2/$(TILE_MODULE)/base
TILE_REPORTS = $(TILE)/reports/ihp-sg13g2/$(TILE_MODULE)/base
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(abspath $(TILE)) \
  SYNTH_NETLIST_FILES=$(abspath $(TILE)/synth/$(TILE_MODULE).v) TILE_SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) $(FLOW_TOOLS)

# The tile's layout flow runs on four threads (config.mk), and synthesis and
# the equivalence checks of the tile take the same, so that its runs repeat.
$(TILE)/synth/$(TILE_MODULE).v $(TILE)/equiv/synth/pass $(TILE)/equiv/placed/pass: NUM_CORES := 4

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile abstract-tile
synth-tile: $(TILE)/synth/$(TILE_MODULE).v
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE)/placed.def
cts-tile: $(TILE_RESULTS)/4_cts.odb
route-tile: $(TILE_RESULTS)/5_route.odb
final-tile: $(TILE)/final/$(TILE_MODULE).def
abstract-tile: $(TILE)/abstract/$(TILE_MODULE).lef

# Synthesis
$(TILE)/stamps/synth: $(if $(TILE_SOURCES),$(TILE_SOURCES)applied) FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) $(SLOW_LIBS) tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

$(TILE)/synth/$(TILE_MODULE).v: $(TILE)/stamps/synth
	mkdir -p $(@D)
	SYNTH_TOP=$(TILE_MODULE) SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=constraints/ssc_tile_func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  NUM_CORES=$(NUM_CORES) FLOW_SCAN_FREE=1 $(synthesize) > $(@D)/synth.log 2>&1
	cat $(@D)/results.rpt

# Floorplan, scan swap and power grid
$(TILE)/stamps/floorplan: $(TILE)/synth/$(TILE_MODULE).v FORCE
	$(call stamp,$< $(TILE_SDC) $(TILE_CONFIG) flow/ssc_tile/floorplan.tcl flow/ssc_tile/pins.tcl \
	  flow/ssc_tile/pdn.tcl flow/ssc_tile/tracks.tcl flow/ssc_tile/fastroute.tcl flow/scan_swap.tcl flow/check_grid.tcl)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE)/stamps/floorplan
	$(TILE_FLOW) do-yosys do-1_synth
	$(call unmatched_constraints,$(TILE_LOGS)/1_synth.log)
	$(TILE_FLOW) do-floorplan

# Global placement, scan stitch, repair and detailed placement
$(TILE)/stamps/place: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< $(TILE_RESULTS)/2_floorplan.sdc $(TILE_CONFIG) flow/scan_stitch.tcl flow/spares.tcl flow/post_global_place.tcl flow/check_constraints.tcl flow/placed_checks.tcl)

$(TILE_RESULTS)/3_place.odb: $(TILE)/stamps/place
	$(TILE_FLOW) do-place

$(TILE)/placed.def: $(TILE_RESULTS)/3_place.odb
	cp $(TILE_RESULTS)/3_place.def $@
	cp $(TILE_RESULTS)/3_place.v $(TILE)/placed.v
	cat $(TILE_REPORTS)/3_placed_slack.rpt

# Clock tree
$(TILE)/stamps/cts: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$< $(TILE_RESULTS)/3_place.sdc $(TILE_CONFIG) flow/ssc_tile/pre_cts.tcl flow/ssc_tile/post_cts.tcl \
	  flow/post_cts.tcl tools/clock_tree.tcl,$(SRAM_CLOCK_LEAD))

$(TILE_RESULTS)/4_cts.odb: $(TILE)/stamps/cts
	$(TILE_FLOW) do-cts

# Routing
$(TILE)/stamps/route: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(TILE_RESULTS)/4_cts.sdc $(TILE_CONFIG))

$(TILE_RESULTS)/5_route.odb: $(TILE)/stamps/route
	$(TILE_FLOW) do-route

# Fill, final reports and GDS
$(TILE)/stamps/final: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(TILE_RESULTS)/5_route.sdc $(TILE_CONFIG))

# The final DEF has every wire path start on the net's wire already written
# (flow/def_paths.py). The router writes some paths backwards, and the
# sign-off's extraction, which reads the DEF, then cut a tie net's driver off
# its loads in the 135 MHz tile. The shapes stay as they are.
$(TILE)/final/$(TILE_MODULE).def: $(TILE)/stamps/final flow/def_paths.py
	$(TILE_FLOW) do-final do-gds
	mkdir -p $(@D)
	python3 flow/def_paths.py $(TILE_RESULTS)/6_final.def $@
	cp $(TILE_RESULTS)/6_final.gds $(@D)/$(TILE_MODULE).gds
	cp $(TILE_RESULTS)/6_final.v $(@D)/$(TILE_MODULE).v

# Abstract and timing views, one corner a session
# With several corners loaded, every view gets the slow corner's
# clock-to-output, which would hide hold misses at the top. The views are
# written from a copy of the final SDC without its driving cells, which name
# the slow library and would add their delay to every arc.
$(TILE)/abstract/$(TILE_MODULE).lef: $(TILE)/final/$(TILE_MODULE).def
	mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_views.odb
	cp $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_views.spef
	grep -v "^set_driving_cell" $(TILE_RESULTS)/6_final.sdc > $(TILE_RESULTS)/6_views.sdc
	for corner in fast typ slow; do \
	  $(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner; \
	  cp $(TILE_RESULTS)/$(TILE_MODULE)_$$corner.lib $(@D)/; \
	done
	cp $(TILE_RESULTS)/$(TILE_MODULE).lef $@

# Checks of the placed tile
# CHECK_DEF may name another layout, as the floorplan tests do.
.PHONY: check-floorplan-tile test-floorplan-tile equiv-tile early-tile ci-tile
CHECK_DEF ?= $(TILE)/placed.def

check-floorplan-tile: $(CHECK_DEF)
	CHECK_DEF=$< CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(KIT_SRAM)/lef/$(SRAM).lef" \
	CHECK_CONFIG=$(TILE_CONFIG) CHECK_LIMITS=signoff/$(TILE_MODULE).limits.toml \
	CHECK_NETLIST=$(TILE)/synth/$(TILE_MODULE).v openroad -no_splash -exit flow/check_floorplan.tcl

test-floorplan-tile: $(TILE)/placed.def
	tests/floorplan/bad_inputs.sh $< $(TILE)/floorplan_tests

equiv-tile: $(TILE)/equiv/synth/pass $(TILE)/equiv/placed/pass

$(TILE)/equiv/synth/pass: $(TILE)/synth/$(TILE_MODULE).v $(TILE_RTL)
	$(call equivalence,$(TILE_MODULE),clk,$(TILE_RTL),$(SLOW_LIBS),$<,$(TILE)/synth/stages,$(@D),)
	touch $@

$(TILE)/equiv/placed/pass: $(TILE)/placed.def $(TILE_RTL)
	$(call equivalence,$(TILE_MODULE),clk,$(TILE_RTL),$(SLOW_LIBS),$(TILE)/placed.v,$(TILE)/synth/stages,$(@D),scan_in:scan_en:scan_out)
	touch $@

early-tile: $(TILE)/placed.def
	signoff run signoff/$(TILE_MODULE).toml --early $< $(SIGNOFF_GRADE)

ci-tile: check-floorplan-tile test-floorplan-tile equiv-tile early-tile

# ---------------------------------------------------------------------------
# Top
# The top's targets come from its own include, which adds signoff-top to
# signoff and makes it wait for signoff-tile. It takes the tile's placed
# database for its first abstract.

TILE_PLACED := $(TILE_RESULTS)/3_place.odb
-include flow/ssc_top/top.mk

# Map re-send ECO of the top
-include eco/eco.mk

# Sources of the 12-slot derivative
-include derivative/12slot/derivative.mk

# Ready-edge ECO of every shipped top
-include eco/ready_edge/ready_edge.mk

# Hand-off views of both levels (make handoff)
-include flow/handoff.mk
-include flow/pin_table.mk

# ---------------------------------------------------------------------------
# The project's own checks: what the sign-off command does not measure
# (scan shift, four-state reset, flat timing, clock tree, floorplan rules).
# Each include adds its targets to own-checks.

.PHONY: own-checks
-include checks/simulation.mk
-include checks/layout.mk
-include checks/views.mk
-include checks/chip.mk
-include checks/grades.mk
-include checks/activity.mk
-include checks/antenna.mk

# ---------------------------------------------------------------------------
# Sign-off

# The steps run one after the other, each in its own make, and every step
# runs even when an earlier one failed, so that one run shows every failure:
# the tile, the base top, the map re-send and ready-edge ECOs on the base top,
# the own checks of the base top and then those of the ready-edge ECO's top,
# which ships. In both grades the row derivative and its ready-edge ECO are
# laid out after the tile, and the ECO's sign-off runs beside the two-row
# steps, with its log in the grade's signoff_row.log. Only the sign-off
# command runs there, so no two makes check the same stages at once. The
# row's own checks follow the two-row checks, with which they share the
# proofs' folders. The tops and the checks run on the routed tile's views:
# with the default placed views, the checks' layout rules would rebuild the
# top. SIGNOFF_ARGS=--release applies the release bars to every level.
.PHONY: signoff signoff-tile
SIGNOFF_ARGS ?=
# With SLOTS=12 the 12-slot derivative's tile and top are built, signed off
# and checked in the same way.
ifeq ($(SLOTS),12)
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-ready TILE_VIEWS=final || status=1; \
	$(MAKE) --no-print-directory own-checks TILE_VIEWS=final || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed"; fi; \
	exit $$status
else
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory final-ready check-bumps TOP_LAYOUT=row TILE_VIEWS=final \
	  BUMPS_DEF=$(BUILD)/ssc_top_row_ready_edge/final/$(TOP_MODULE).def || status=1; \
	$(MAKE) --no-print-directory signoff-row-run TOP_LAYOUT=row > $(BUILD)/signoff_row.log 2>&1 & row=$$!; \
	$(MAKE) --no-print-directory signoff-top TILE_VIEWS=final || status=1; \
	$(MAKE) --no-print-directory signoff-ready TILE_VIEWS=final || status=1; \
	$(MAKE) --no-print-directory own-checks TILE_VIEWS=final CHECKED_TOP=base || status=1; \
	$(MAKE) --no-print-directory own-checks formal TILE_VIEWS=final || status=1; \
	wait $$row || { status=1; echo "make signoff: the row derivative's sign-off failed"; }; \
	cat $(BUILD)/signoff_row.log; \
	$(MAKE) --no-print-directory own-checks TOP_LAYOUT=row TILE_VIEWS=final || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed"; fi; \
	exit $$status
endif

signoff-tile: final-tile
	signoff run signoff/$(TILE_MODULE).toml $(SIGNOFF_GRADE) $(SIGNOFF_ARGS)

# The row's sign-off alone, on the layout that make signoff built first
.PHONY: signoff-row-run
signoff-row-run:
	test "$(TOP_LAYOUT)" = row
	signoff run signoff/$(READY_NAME).toml $(SIGNOFF_GRADE) -D ready_design=$(READY_DESIGN) $(SIGNOFF_ARGS)

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)

# ---------------------------------------------------------------------------
# Layout pictures for the README and the run records
# The pictures in runs/pictures/ are made by this target from the placed
# (or, once they exist, final) layouts.

# Arguments: LEFs, DEF, PNG, width in pixels, clock ports whose trees are
# drawn in colour, instance patterns drawn on top with their nets, 1 to
# draw the branches behind clock gates in a colour of their own, 0 to
# leave the logic cells out, and 1 to draw the spare cells, the used ones on
# top with their nets.
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEF) $(KIT_SRAM)/lef/$(SRAM).lef
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(3) \
  PICTURE_WIDTH=$(4) PICTURE_CLOCKS="$(5)" PICTURE_MARK="$(6)" PICTURE_GATED=$(or $(7),0) PICTURE_CELLS=$(or $(8),1) PICTURE_SPARES=$(or $(9),0) \
  openroad -no_splash -exit flow/picture.tcl > $(3).log 2>&1

.PHONY: pictures pictures-placed
pictures:
	$(MAKE) --no-print-directory pictures-placed pictures-tile pictures-top pictures-eco TILE_VIEWS=final

pictures-placed: $(TILE)/placed.def $(TOP)/placed.def
	mkdir -p runs/pictures
	$(call picture,$(PICTURE_LEFS),$(TILE)/placed.def,runs/pictures/$(TILE_MODULE)_placed.png,600)
	$(call picture,$(PICTURE_LEFS) $(TILE_ABSTRACT)/$(TILE_MODULE).lef,$(TOP)/placed.def,runs/pictures/$(TOP_NAME)_placed.png,600)
	rm -f runs/pictures/*.log

# Final tile picture
.PHONY: pictures-tile
pictures-tile: $(TILE)/final/$(TILE_MODULE).def
	mkdir -p runs/pictures
	$(call picture,$(PICTURE_LEFS),$<,runs/pictures/$(TILE_MODULE)_$(PICTURE_RELEASE)$(VARIANT).png,600,clk,u_clock_gate.* u_write_gate.*,1,1,1)
	rm -f runs/pictures/$(TILE_MODULE)_$(PICTURE_RELEASE)$(VARIANT).png.log

# ---------------------------------------------------------------------------
# Formal proofs
# The accumulator bound is the reason for the coverage exclusion of its
# saturation.

.PHONY: formal
formal:
	mkdir -p build/formal
	sby -f -d build/formal/accumulator_bound formal/accumulator_bound.sby

# header_bank is read only by map writes and by the error clear
# The decoder runs beside a copy that loads a free bit into header_bank for
# every header but a map write and an error clear (other_headers), or for
# every header but a map write (error_clears, where only the flags may
# differ). k-induction proves their outputs equal from reset. The copy is
# made from the RTL by formal/error_mask_junk.sh.
BANK_FORMAL ?= build/formal/error_mask_bank
BANK_FORMAL_SBY ?= formal/error_mask_bank.sby
BANK_FORMAL_DECODER ?= rtl/ssc_packet_decoder.sv

.PHONY: bank-formal test-bank-formal
own-checks: bank-formal
bank-formal:
	for task in other_headers error_clears; do \
	  mkdir -p $(BANK_FORMAL)/$$task; \
	  formal/error_mask_junk.sh $$task $(BANK_FORMAL_DECODER) $(BANK_FORMAL)/$$task/ssc_packet_decoder_junk.sv || exit 1; \
	done
	sby -f --prefix $(BANK_FORMAL)/run $(BANK_FORMAL_SBY)

# A decoder whose in-use check reads the bank after any header must give a
# counterexample from reset
test-bank-formal:
	mkdir -p build/formal/error_mask_bad
	sed 's/(is_map_write \& bank_in_use\[header_bank\])/bank_in_use[header_bank]/' \
	  rtl/ssc_packet_decoder.sv > build/formal/error_mask_bad/ssc_packet_decoder.sv
	! cmp -s rtl/ssc_packet_decoder.sv build/formal/error_mask_bad/ssc_packet_decoder.sv
	sed -e 's|rtl/ssc_packet_decoder.sv|build/formal/error_mask_bad/ssc_packet_decoder.sv|' \
	  -e 's|build/formal/error_mask_bank/|build/formal/error_mask_bad/|; s/^mode prove/mode bmc/; s/^depth .*/depth 8/' \
	  formal/error_mask_bank.sby > build/formal/error_mask_bad/bad.sby
	if $(MAKE) --no-print-directory bank-formal BANK_FORMAL=build/formal/error_mask_bad BANK_FORMAL_SBY=build/formal/error_mask_bad/bad.sby \
	  BANK_FORMAL_DECODER=build/formal/error_mask_bad/ssc_packet_decoder.sv > build/formal/error_mask_bad/run.log 2>&1; then \
	  echo "the proof passed a decoder that reads the bank after any header"; exit 1; fi
	grep -E "DONE \(FAIL" build/formal/error_mask_bad/run.log

# Flag and error-clear bound of the decoder, and the flush's outcome
include formal/formal.mk
