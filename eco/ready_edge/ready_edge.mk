# Ready-edge ECO of every shipped top (release 1.10)
# refill_ready and the write side's up flag follow a compute reset at the
# next fabric_clk edge instead of at once. The released RTL, testbench, model
# and cases, and the map re-send and 12-slot patches, stay as they are: the
# patches in eco/ready_edge/ are applied to copies of the map re-send copy
# (build/ready_edge) and of the 12-slot copy (build/12slot/ready_edge), and
# the change is made by a metal-only ECO on each product's routed top.

READY_SOURCES := build/ready_edge
READY_PATCHES := $(sort $(wildcard eco/ready_edge/*.patch))
SLOT12_READY_SOURCES := build/12slot/ready_edge
SLOT12_READY_PATCHES := eco/ready_edge/rtl.patch eco/ready_edge/tb.patch eco/ready_edge/bound.patch \
  $(sort $(wildcard eco/ready_edge/12slot/*.patch))

.PHONY: ready-sources ready-model ready-cases
ready-sources: $(READY_SOURCES)/applied $(SLOT12_READY_SOURCES)/applied

# $(call ready_copy,FROM,TO,PATCHES)
define ready_copy
	rm -rf $(2)/rtl $(2)/model $(2)/tb $(2)/tests $(2)/formal
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/model $(1)/tb $(1)/tests $(1)/formal $(2)/
	for patch in $(3); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(2) < $$patch || exit 1; \
	done
	touch $(2)/applied
endef

$(READY_SOURCES)/stamps/sources: $(ECO_SOURCES)/applied FORCE
	$(call stamp,$(ECO_RELEASED) $(ECO_PATCHES) $(READY_PATCHES))

$(READY_SOURCES)/applied: $(READY_SOURCES)/stamps/sources
	$(call ready_copy,$(ECO_SOURCES),$(READY_SOURCES),$(READY_PATCHES))

$(SLOT12_READY_SOURCES)/stamps/sources: $(SLOT12_SOURCES)/applied FORCE
	$(call stamp,$(ECO_RELEASED) $(ECO_PATCHES) $(SLOT12_PATCHES) $(SLOT12_READY_PATCHES) derivative/12slot/derivative.mk)

$(SLOT12_READY_SOURCES)/applied: $(SLOT12_READY_SOURCES)/stamps/sources
	$(call ready_copy,$(SLOT12_SOURCES),$(SLOT12_READY_SOURCES),$(SLOT12_READY_PATCHES))

# The patched model's own tests, and its generator must rewrite the patched
# case scripts exactly, in both copies
# $(call ready_generated,COPY)
define ready_generated
	cd $(1) && python3 model/test_model.py
	rm -rf $(1)_generated
	mkdir -p $(1)_generated/tests
	cp -r $(1)/model $(1)_generated/
	cp -r $(1)/tests/cases $(1)_generated/tests/
	python3 $(1)_generated/model/gen_cases.py > /dev/null
	diff -r $(1)/tests/cases $(1)_generated/tests/cases
endef

ready-model: $(READY_SOURCES)/applied $(SLOT12_READY_SOURCES)/applied
	$(call ready_generated,$(READY_SOURCES))
	$(call ready_generated,$(SLOT12_READY_SOURCES))

# ---------------------------------------------------------------------------
# The product's start layout and the ECO's folder
# The two-row products start from the map re-send ECO's top, the row and the
# 12-slot derivative from their own final tops. The base two-row top is no
# product and gets no ECO.

SHIP_FINAL := final-top
ifeq ($(CHECKED_TOP),map_resend)
READY_START_TOP = $(ECO_TOP)
READY_START_RESULTS = $(ECO_RESULTS)
READY_START_TARGET := final-eco
READY_NAME := ssc_top_ready_edge
READY_COPY := $(READY_SOURCES)
READY_DESIGN := eco/ready_edge/ssc_top$(VARIANT).json
else ifeq ($(CHECKED_TOP),row)
READY_START_TOP = $(TOP)
READY_START_RESULTS = $(TOP_ECO_RESULTS)
READY_START_TARGET := final-top
READY_NAME := ssc_top_row_ready_edge
READY_COPY := $(READY_SOURCES)
READY_DESIGN := eco/ready_edge/ssc_top_row$(VARIANT).json
else ifeq ($(CHECKED_TOP),12slot)
READY_START_TOP = $(TOP)
READY_START_RESULTS = $(TOP_ECO_RESULTS)
READY_START_TARGET := final-top
READY_NAME := ssc_top_12slot_ready_edge
READY_COPY := $(SLOT12_READY_SOURCES)
READY_DESIGN := eco/ready_edge/ssc_top_12slot.json
endif

ifneq ($(CHECKED_TOP),base)
READY_TOP := $(BUILD)/$(READY_NAME)
READY_TOP_RTL := $(addprefix $(READY_COPY)/,$(TOP_RTL))
READY_LIBS := $(SLOW_LIBS) $(TILE)/abstract/$(TILE_MODULE)_slow.lib
READY_RESULTS = $(READY_TOP)/results/ihp-sg13g2/$(TOP_MODULE)/base
READY_REPORTS = $(READY_TOP)/reports/ihp-sg13g2/$(TOP_MODULE)/base
READY_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(READY_TOP)) \
  SYNTH_NETLIST_FILES=$(abspath $(READY_TOP)/synth/$(TOP_MODULE).v) TILE_ABSTRACT=$(abspath $(TILE)/abstract) \
  TILE_GDS=$(abspath $(TILE)/final/$(TILE_MODULE).gds) $(FLOW_TOOLS)

$(READY_TOP)/%: private NUM_CORES := $(TOP_CORES)

.PHONY: synth-ready eco-ready final-ready signoff-ready
synth-ready: $(READY_TOP)/synth/$(TOP_MODULE).v
eco-ready: $(READY_RESULTS)/5_route.odb
final-ready: $(READY_TOP)/final/$(TOP_MODULE).def

$(READY_TOP_RTL): $(READY_COPY)/applied ;

# Synthesis of the patched top, the reference of sign-off's equivalence
# check, with the released script and settings and the routed tile's views
$(READY_TOP)/stamps/synth: $(READY_COPY)/applied $(TILE)/abstract/$(TILE_MODULE).lef FORCE
	$(call stamp,$(READY_TOP_RTL) $(TOP_SDC) $(READY_LIBS) tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

$(READY_TOP)/synth/$(TOP_MODULE).v: $(READY_TOP)/stamps/synth
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP_MODULE) SYNTH_RTL="$(READY_TOP_RTL)" SYNTH_SDC=constraints/ssc_top_func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_LIBS="$(READY_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  NUM_CORES=$(NUM_CORES) FLOW_SCAN_FREE=1 $(synthesize) > $(@D)/synth.log 2>&1
	cat $(@D)/results.rpt

# Metal-only ECO on the product's routed top
# The start layout is made by its own rules, in a make of its own.
$(READY_TOP)/stamps/eco: FORCE
	$(MAKE) --no-print-directory $(READY_START_TARGET) TILE_VIEWS=final
	$(call stamp,$(READY_START_RESULTS)/6_final.odb $(READY_START_RESULTS)/6_final.sdc $(TOP_CONFIG) \
	  eco/ready_edge/eco.tcl eco/ready_edge/patch.tcl)

$(READY_RESULTS)/5_route.odb: $(READY_TOP)/stamps/eco $(READY_TOP)/synth/$(TOP_MODULE).v
	rm -f $@
	$(READY_FLOW) ECO_SOURCE=$(abspath $(READY_START_RESULTS)) ECO_PATCH=$(abspath eco/ready_edge/patch.tcl) \
	  ECO_PREFIX=ready_edge_ ECO_MAX_FANOUT=8 ECO_DIODE=sg13g2_antennanp \
	  RUN_SCRIPT=$(abspath eco/ready_edge/eco.tcl) RUN_LOG_NAME_STEM=5_eco run
	test -f $@
	cat $(READY_REPORTS)/5_eco.rpt

$(READY_TOP)/final/$(TOP_MODULE).def: $(READY_RESULTS)/5_route.odb flow/def_paths.py
	$(READY_FLOW) do-final do-gds
	mkdir -p $(@D)
	python3 flow/def_paths.py $(READY_RESULTS)/6_final.def $@
	cp $(READY_RESULTS)/6_final.v $(@D)/$(TOP_MODULE).v
	cp $(READY_RESULTS)/6_final.spef $(@D)/$(TOP_MODULE).spef
	cp $(READY_RESULTS)/6_final.gds $(@D)/$(TOP_MODULE).gds

# Sign-off of the ECO's top, after the tile's
signoff-ready: final-tile
	$(MAKE) --no-print-directory final-ready TILE_VIEWS=final
	$(MAKE) --no-print-directory check-bumps TILE_VIEWS=final BUMPS_DEF=$(READY_TOP)/final/$(TOP_MODULE).def
	signoff run signoff/$(READY_NAME).toml $(SIGNOFF_GRADE) -D ready_design=$(READY_DESIGN) $(SIGNOFF_ARGS)

# The shipped top of each product is the ECO's, so the hand-off views, the
# own checks and the pictures take it, with the patched copy's RTL, bench
# and cases.
SHIP_TOP = $(READY_TOP)
SHIP_RESULTS = $(READY_RESULTS)
SHIP_FLOW = $(READY_FLOW)
SHIP_SIGNOFF := signoff-ready
SHIP_FINAL := final-ready
SHIP_NAME := $(READY_NAME)
CHECK_RTL := $(sort $(TILE_RTL) $(READY_TOP_RTL))
BOUND_TB := $(READY_COPY)/tb/ssc_top_tb.sv
BOUND_CASES_DIR := $(READY_COPY)/tests/cases
BOUND_CHECKERS := $(addprefix $(READY_COPY)/tb/bound/,ssc_state_checker.sv ssc_gate_checker.sv ssc_power_gate_checker.sv)
BOUND_BINDS := $(addprefix $(READY_COPY)/tb/bound/,ssc_binds.sv ssc_power_binds.sv)
ifeq ($(CHECKED_TOP),12slot)
BOUND_CASES += ready_edge_last ready_edge_header
endif
$(READY_COPY)/tb/ssc_top_tb.sv $(READY_COPY)/tests/cases $(BOUND_CHECKERS) $(BOUND_BINDS): $(READY_COPY)/applied ;
own-checks: ready-checks
endif

# ---------------------------------------------------------------------------
# Checks of the ECO beyond the common ones
# The patched models and their cases, and the bench's two ready-edge cases on
# the six-slot copy without the RTL patch, where they must fail.
READY_CHECKS := $(BUILD)/checks/ready_edge

.PHONY: ready-checks test-ready-cases
ready-checks: ready-model $(if $(filter 6,$(SLOTS)),test-ready-cases)

# The two ready-edge cases must fail on the copy with every ready-edge patch
# but the RTL's, on the word that the fabric counts and the block refused,
# and the FIFO's gate checker must refuse that copy's refill_ready, which
# falls between fabric_clk edges, in the released compute_reset case.
READY_UNMENDED := $(READY_CHECKS)/unmended
READY_UNMENDED_RTL := $(addprefix $(READY_UNMENDED)/,$(sort $(TILE_RTL) $(TOP_RTL)))

test-ready-cases: $(READY_SOURCES)/applied
	$(simulator_ready)
	test "$(SLOTS)" = 6
	$(call ready_copy,$(ECO_SOURCES),$(READY_UNMENDED),$(filter-out eco/ready_edge/rtl.patch,$(READY_PATCHES)))
	cmp $(ECO_SOURCES)/rtl/ssc_refill_fifo.sv $(READY_UNMENDED)/rtl/ssc_refill_fifo.sv
	for name in ready_edge_last ready_edge_header; do \
	  folder=$(READY_CHECKS)/unmended_$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  printf '%s\n' +case=$$name +cases=$(READY_UNMENDED)/tests/cases $(BOUND_PLUSARGS) $(BOUND_MODELS) \
	    $(READY_UNMENDED_RTL) $(READY_UNMENDED)/tb/ssc_top_tb.sv > $$folder/files.f; \
	  timeout 300 $(call simulate,ssc_top_tb,$$folder/files.f,$$folder) || true; \
	  if grep -q "^BENCH PASS" $$folder/sim.log; then echo "$$name passed without the ready-edge RTL patch"; exit 1; fi; \
	  grep -q "^BENCH FAIL" $$folder/sim.log || { echo "$$name did not finish"; tail -n 5 $$folder/sim.log; exit 1; }; \
	  grep -m 1 "taken by the fabric, but refused at the edge" $$folder/sim.log || \
	    { echo "$$name failed for another reason"; grep -m 3 "^ERROR" $$folder/sim.log; exit 1; }; \
	  echo "$$name failed without the ready-edge RTL patch, as it must"; \
	done
	if $(MAKE) --no-print-directory bound-checks SIM_OUT=$(READY_CHECKS)/unmended BOUND_CASES=compute_reset \
	    BOUND_RTL="$(READY_UNMENDED_RTL)" BOUND_TB=$(READY_UNMENDED)/tb/ssc_top_tb.sv \
	    BOUND_CASES_DIR=$(READY_UNMENDED)/tests/cases \
	    BOUND_CHECKERS="$(subst $(READY_COPY)/,$(READY_UNMENDED)/,$(BOUND_CHECKERS))" \
	    BOUND_BINDS="$(subst $(READY_COPY)/,$(READY_UNMENDED)/,$(BOUND_BINDS))" > $(READY_CHECKS)/unmended_bound.log 2>&1; then \
	  echo "the bound checkers passed the copy without the ready-edge RTL patch"; exit 1; fi
	grep -m 1 "refill_ready changed to 0 between fabric_clk edges" $(READY_CHECKS)/unmended/bound/compute_reset/sim.log
	echo "the FIFO's gate checker refused the copy without the ready-edge RTL patch, as it must"
