# Error-mask ECO of the top (release 1.2)
# The released RTL, model, testbench and cases stay as they are. The patches
# in eco/error_mask/ are applied to a copy under build/error_mask, from which
# the model, the testbench and the ECO's synthesis run.

ECO_SOURCES := build/error_mask
ECO_PATCHES := $(sort $(wildcard eco/error_mask/*.patch))
ECO_RELEASED := $(sort $(wildcard rtl/*.sv model/*.py model/*.rst tb/*.sv tb/pending tb/bound/*.sv tb/cells/*.v tests/cases/*))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/stamps/sources: FORCE
	$(call stamp,$(ECO_RELEASED) $(ECO_PATCHES))

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/stamps/sources
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(ECO_SOURCES)/tests
	mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl model tb $(ECO_SOURCES)/
	cp -r tests/cases $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Synthesis of the patched top
# The released settings, libraries and tile views, on the patched copy of the
# RTL. Its netlist is the reference of the ECO's equivalence check.

ECO_TOP := $(BUILD)/ssc_top_error_mask
ECO_TOP_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_TILE_VIEWS := $(TILE)/abstract

$(ECO_TOP)/%: private NUM_CORES := $(TOP_CORES)

.PHONY: synth-eco
synth-eco: $(ECO_TOP)/synth/ssc_top.v

$(ECO_TOP)/stamps/synth: $(ECO_SOURCES)/applied $(ECO_TILE_VIEWS)/ssc_tile.lef FORCE
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC) $(SLOW_LIBS) $(ECO_TILE_VIEWS)/ssc_tile_slow.lib tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

$(ECO_TOP)/synth/ssc_top.v: $(ECO_TOP)/stamps/synth
	mkdir -p $(@D)
	SYNTH_TOP=ssc_top SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=constraints/ssc_top_func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_LIBS="$(SLOW_LIBS) $(ECO_TILE_VIEWS)/ssc_tile_slow.lib" SYNTH_TECH_LEF=$(TECH_LEF) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" NUM_CORES=$(NUM_CORES) FLOW_SCAN_FREE=1 \
	  $(synthesize) > $(@D)/synth.log 2>&1
	cat $(@D)/results.rpt

# ---------------------------------------------------------------------------
# Layout ECO on the routed top of the grade
# The registers whose next state changed are found by proving the released
# and the patched synthesis equal register by register. Their fan-in cones in
# the patched netlist are copied into the signed-off database (functional.tcl).

ECO_RESULTS = $(ECO_TOP)/results/ihp-sg13g2/ssc_top/base
ECO_REPORTS = $(ECO_TOP)/reports/ihp-sg13g2/ssc_top/base
ECO_LIBS := $(SLOW_LIBS) $(ECO_TILE_VIEWS)/ssc_tile_slow.lib
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(ECO_TOP)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP)/synth/ssc_top.v) TILE_ABSTRACT=$(abspath $(ECO_TILE_VIEWS)) \
  TILE_GDS=$(abspath $(TILE)/final/ssc_tile.gds) $(FLOW_TOOLS)

.PHONY: cone-eco eco-top final-eco
cone-eco: $(ECO_TOP)/cone.tcl
eco-top: $(ECO_RESULTS)/5_route.odb
final-eco: $(ECO_TOP)/final/ssc_top.def

$(ECO_TOP)/changed.txt: $(ECO_TOP)/synth/ssc_top.v $(TOP)/synth/ssc_top.v tools/changed_registers.tcl
	$(call changed_registers,$(ECO_TOP)/changed,$@,$(TOP)/synth/ssc_top.v,$<,ssc_top,clk fabric_clk,$(ECO_LIBS))

$(ECO_TOP)/cone.tcl: $(ECO_TOP)/changed.txt eco/cones.py
	python3 eco/cones.py $(ECO_TOP)/synth/ssc_top.v $(ECO_LIBS) --registers $$(cat $<) --out $@ | tee $(ECO_TOP)/cone.txt

$(ECO_TOP)/stamps/eco: $(ECO_TOP)/cone.tcl $(TOP)/final/ssc_top.def FORCE
	$(call stamp,$< $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_CONFIG) eco/functional.tcl)

$(ECO_RESULTS)/5_route.odb: $(ECO_TOP)/stamps/eco
	rm -f $@
	$(ECO_FLOW) ECO_SOURCE=$(abspath $(TOP_ECO_RESULTS)) ECO_CONE=$(abspath $(ECO_TOP)/cone.tcl) \
	  ECO_PREFIX=eco_error_mask_ RUN_SCRIPT=$(abspath eco/functional.tcl) RUN_LOG_NAME_STEM=5_eco run
	test -f $@
	cat $(ECO_REPORTS)/5_eco.rpt

$(ECO_TOP)/final/ssc_top.def: $(ECO_RESULTS)/5_route.odb $(TILE)/final/ssc_tile.def
	$(ECO_FLOW) do-final do-gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(@D)/ssc_top.v
	cp $(ECO_RESULTS)/6_final.spef $(@D)/ssc_top.spef
	cp $(ECO_RESULTS)/6_final.gds $(@D)/ssc_top.gds

# Cells that the ECO removed, for the sign-off's frozen placement
.PHONY: frozen-except
frozen-except: $(ECO_RESULTS)/5_route.odb
	python3 eco/frozen_except.py $(ECO_REPORTS)/5_eco.rpt signoff/error_mask$(GRADE).toml

# ---------------------------------------------------------------------------
# The shipped top
# Release 1.2 ships the ECO's top, so the hand-off views, the own checks and
# make signoff take it by default. TOP_SHIPPED=released selects the released
# top of the grade instead.

TOP_SHIPPED ?= error_mask
ifeq ($(TOP_SHIPPED),error_mask)
SHIP_TOP = $(ECO_TOP)
SHIP_RESULTS = $(ECO_RESULTS)
SHIP_FLOW = $(ECO_FLOW)
SHIP_NAME := ssc_top_error_mask
SIGNOFF_SHIPPED := signoff-eco
CHECK_RTL := $(sort $(TILE_RTL) $(ECO_TOP_RTL))
BOUND_TB := $(ECO_SOURCES)/tb/ssc_top_tb.sv
BOUND_CASES_DIR := $(ECO_SOURCES)/tests/cases
else ifeq ($(TOP_SHIPPED),released)
SHIP_TOP = $(TOP)
SHIP_RESULTS = $(TOP_ECO_RESULTS)
SHIP_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco
SHIP_NAME := ssc_top
SIGNOFF_SHIPPED := signoff-top
else
$(error TOP_SHIPPED is error_mask or released, not $(TOP_SHIPPED))
endif

# Files of the patched copy
$(ECO_TOP_RTL) $(ECO_SOURCES)/tb/ssc_top_tb.sv: $(ECO_SOURCES)/applied ;

# Sign-off of the ECO's top, after the tile's
.PHONY: signoff-eco
signoff-eco: final-tile
	$(MAKE) --no-print-directory final-eco TILE_VIEWS=final
	$(MAKE) --no-print-directory check-bumps TILE_VIEWS=final BUMPS_DEF=$(ECO_TOP)/final/ssc_top.def
	python3 eco/frozen_except.py $(ECO_REPORTS)/5_eco.rpt signoff/error_mask$(GRADE).toml --check
	signoff run signoff/ssc_top_error_mask.toml $(SIGNOFF_ECO_GRADE) $(SIGNOFF_ARGS)

# ---------------------------------------------------------------------------
# Checks of the shipped ECO top beyond the common ones
# The ECO's abstract must equal the released top's in size and in every pin,
# so the chip's floorplan stays valid. checks/grade_lefs.tcl compares them,
# and test-grade-views shows it refusing a moved pin.

.PHONY: check-eco-abstract
ifeq ($(TOP_SHIPPED),error_mask)
own-checks: check-eco-abstract
endif

$(ECO_TOP)/released/ssc_top.lef: $(TOP)/final/ssc_top.def eco/released_abstract.tcl
	mkdir -p $(@D)
	ECO_RELEASED_DB=$(TOP_ECO_RESULTS)/6_final.odb ECO_RELEASED_LEF=$@ \
	  $(pnr) eco/released_abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -n 3 $(@D)/abstract.log; exit 1; }

check-eco-abstract: $(ECO_TOP)/released/ssc_top.lef
	$(MAKE) --no-print-directory handoff
	tclsh checks/grade_lefs.tcl $< $(HANDOFF)/ssc_top.lef

# Layout picture of the ECO's top, with the new cells and their nets marked,
# and in the 135 MHz grade the control chains as well
.PHONY: pictures-eco
pictures-eco: $(ECO_TOP)/final/ssc_top.def
	mkdir -p runs/pictures
	$(call picture,$(PICTURE_LEFS) $(ECO_TILE_VIEWS)/ssc_tile.lef,$<,runs/pictures/ssc_top_error_mask$(VARIANT).png,800,clk fabric_clk,eco_error_mask_* $(if $(filter 135,$(GRADE)),control_*))
	rm -f runs/pictures/*.log

# Bad inputs of the ECO's own steps
# Two equal netlists must stop the search for changed registers, and an
# except list that lacks a removed cell must fail its check.
ECO_TESTS := $(ECO_TOP)/tests

.PHONY: test-eco-checks
test-eco-checks: $(ECO_TOP)/synth/ssc_top.v $(ECO_RESULTS)/5_route.odb
	mkdir -p $(ECO_TESTS)
	if $(call changed_registers,$(ECO_TESTS)/equal,$(ECO_TESTS)/equal.txt,$<,$<,ssc_top,clk fabric_clk,$(ECO_LIBS)) \
	  > $(ECO_TESTS)/equal.log 2>&1; then echo "changed registers were found between equal netlists"; exit 1; fi
	grep "nothing changed" $(ECO_TESTS)/equal.log
	python3 eco/frozen_except.py $(ECO_REPORTS)/5_eco.rpt signoff/error_mask$(GRADE).toml --check
	awk '/^  "_/ && !dropped {dropped = 1; next} {print}' signoff/error_mask$(GRADE).toml > $(ECO_TESTS)/short_except.toml
	if python3 eco/frozen_except.py $(ECO_REPORTS)/5_eco.rpt $(ECO_TESTS)/short_except.toml --check \
	  > $(ECO_TESTS)/short_except.log 2>&1; then echo "an except list without a removed cell passed"; exit 1; fi
	cat $(ECO_TESTS)/short_except.log

# ---------------------------------------------------------------------------
# Proof that header_bank is read only by map writes and by the error clear
# The patched decoder runs beside a copy that loads a free bit into
# header_bank for every header but a map write and an error clear
# (other_headers), or for every header but a map write (error_clears, where
# only the flags may differ). abc pdr proves their outputs equal from reset.
# The copy is made from the patched RTL by formal/error_mask_junk.sh.
ECO_FORMAL := build/formal/error_mask_bank
ECO_FORMAL_SBY ?= formal/error_mask_bank.sby
ECO_FORMAL_DECODER ?= $(ECO_SOURCES)/rtl/ssc_packet_decoder.sv

.PHONY: eco-formal test-eco-formal
ifeq ($(TOP_SHIPPED),error_mask)
own-checks: eco-formal
endif
eco-formal: $(ECO_SOURCES)/applied
	for task in other_headers error_clears; do \
	  mkdir -p $(ECO_FORMAL)/$$task; \
	  formal/error_mask_junk.sh $$task $(ECO_FORMAL_DECODER) $(ECO_FORMAL)/$$task/ssc_packet_decoder_junk.sv || exit 1; \
	done
	sby -f --prefix $(ECO_FORMAL)/run $(ECO_FORMAL_SBY)

# A decoder whose in-use check reads the bank after any header must give a
# counterexample from reset
test-eco-formal: $(ECO_SOURCES)/applied
	mkdir -p build/formal/error_mask_bad
	sed 's/(is_map_write \& bank_in_use\[header_bank\])/bank_in_use[header_bank]/' \
	  $(ECO_SOURCES)/rtl/ssc_packet_decoder.sv > build/formal/error_mask_bad/ssc_packet_decoder.sv
	! cmp -s $(ECO_SOURCES)/rtl/ssc_packet_decoder.sv build/formal/error_mask_bad/ssc_packet_decoder.sv
	sed -e 's|build/error_mask/rtl/ssc_packet_decoder.sv|build/formal/error_mask_bad/ssc_packet_decoder.sv|' \
	  -e 's|build/formal/error_mask_bank/|build/formal/error_mask_bad/|; s/^mode prove/mode bmc/; s/^depth .*/depth 8/' \
	  formal/error_mask_bank.sby > build/formal/error_mask_bad/bad.sby
	if $(MAKE) --no-print-directory eco-formal ECO_FORMAL=build/formal/error_mask_bad ECO_FORMAL_SBY=build/formal/error_mask_bad/bad.sby \
	  ECO_FORMAL_DECODER=build/formal/error_mask_bad/ssc_packet_decoder.sv > build/formal/error_mask_bad/run.log 2>&1; then \
	  echo "the proof passed a decoder that reads the bank after any header"; exit 1; fi
	grep -E "DONE \(FAIL" build/formal/error_mask_bad/run.log
