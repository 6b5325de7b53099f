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
