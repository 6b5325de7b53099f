# Flat timing, clock tree and floorplan rules of both levels

# The placed layouts' checks keep a folder of their own, so that a pass of
# one stage never stands for the other's.
LAYOUT_CHECKS ?= $(BUILD)/$(CHECKS_NAME)$(if $(filter placed,$(LAYOUT_STAGE)),/placed)
LAYOUT_TESTS ?= $(BUILD)/$(CHECKS_NAME)/tests

# Layouts
# The checks judge the final layouts. LAYOUT_STAGE=placed runs them on the
# placed ones, with estimated parasitics, while the routing is not done.
LAYOUT_STAGE ?= final
ifeq ($(LAYOUT_STAGE),final)
LAYOUT_TILE_DEF ?= $(TILE)/final/$(TILE_MODULE).def
LAYOUT_TOP_DEF ?= $(SHIP_TOP)/final/$(TOP_MODULE).def
LAYOUT_TILE_LEF ?= $(TILE)/abstract/$(TILE_MODULE).lef
LAYOUT_PARASITICS ?= signoff
FLAT_CLOCKS ?= propagated
else ifeq ($(LAYOUT_STAGE),placed)
LAYOUT_TILE_DEF ?= $(TILE)/placed.def
LAYOUT_TOP_DEF ?= $(TOP)/placed.def
LAYOUT_TILE_LEF ?= $(TILE_ABSTRACT)/$(TILE_MODULE).lef
LAYOUT_PARASITICS ?= estimate
FLAT_CLOCKS ?= ideal
else
$(error LAYOUT_STAGE is final or placed, not $(LAYOUT_STAGE))
endif
LAYOUT_LEFS := $(TECH_LEF) $(CELL_LEF) $(KIT_SRAM)/lef/$(SRAM).lef

# Outline rule and scan pin edge of the checked top: twice as wide as high
# with the scan pins south, or the row derivative's height limit with the
# scan pins north (eco/eco.mk)
LAYOUT_OUTLINE ?= ratio 2
LAYOUT_SCAN_SIDE ?= south

# Netlists and parasitics
# The sign-off run extracts each corner with its own RC rules and writes the
# netlist that matches its SPEF. LAYOUT_PARASITICS=extract or estimate makes
# one SPEF a level here instead, from the DEF and its own netlist, and uses
# it at both corners.
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
ifeq ($(LAYOUT_PARASITICS),signoff)
FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/$(TILE_MODULE)$(VARIANT)/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(SHIP_NAME)$(VARIANT)/layout/final.v
flat_spef = $(SIGNOFF_OUT)/$(3)$(VARIANT)/parasitics/$(FLAT_CORNER_$(2)).spef
else
FLAT_TILE_NETLIST ?= $(basename $(LAYOUT_TILE_DEF)).v
FLAT_TOP_NETLIST ?= $(basename $(LAYOUT_TOP_DEF)).v
flat_spef = $(LAYOUT_CHECKS)/parasitics/$(1).spef
endif
FLAT_TILE_SPEF_slow ?= $(call flat_spef,$(TILE_MODULE),slow,$(TILE_MODULE))
FLAT_TILE_SPEF_fast ?= $(call flat_spef,$(TILE_MODULE),fast,$(TILE_MODULE))
FLAT_TOP_SPEF_slow ?= $(call flat_spef,$(TOP_MODULE),slow,$(SHIP_NAME))
FLAT_TOP_SPEF_fast ?= $(call flat_spef,$(TOP_MODULE),fast,$(SHIP_NAME))

# $(call layout_session,script,log) runs one session of the router's timer
# and shows the check's own report lines. When the script stopped before it
# could judge, the end of the log says why.
layout_session = status=0; $(pnr) $(1) > $(2) 2>&1 || status=$$?; \
  grep -E '^(  |FAIL |Flat timing|Layout check)' $(2) || true; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(2); then tail -n 3 $(2); fi; exit $$status

.PHONY: own-checks-layout flat-timing check-top-layout check-tile-layout test-own-checks-layout
own-checks: own-checks-layout
own-checks-layout: flat-timing check-top-layout check-tile-layout

# Parasitics of one level
$(LAYOUT_CHECKS)/parasitics/$(TILE_MODULE).spef: $(LAYOUT_TILE_DEF) checks/parasitics.tcl
	mkdir -p $(@D)
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(TILE_LIBS_slow)" CHECK_DEF=$< CHECK_SPEF=$@ \
	  CHECK_PARASITICS=$(LAYOUT_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(pnr) checks/parasitics.tcl > $@.log 2>&1 || { tail -n 3 $@.log; exit 1; }

$(LAYOUT_CHECKS)/parasitics/$(TOP_MODULE).spef: $(LAYOUT_TOP_DEF) $(LAYOUT_TILE_LEF) checks/parasitics.tcl
	mkdir -p $(@D)
	CHECK_LEFS="$(LAYOUT_LEFS) $(LAYOUT_TILE_LEF)" CHECK_LIBS="$(TILE_LIBS_slow)" CHECK_DEF=$< CHECK_SPEF=$@ \
	  CHECK_PARASITICS=$(LAYOUT_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(pnr) checks/parasitics.tcl > $@.log 2>&1 || { tail -n 3 $@.log; exit 1; }

# Flat timing and clock tree, one session a mode and corner
# The final layouts are timed with the hand-off constraints of the mode and
# corner, whose port budgets count from sign-off's register over the top's
# own registers. The mode's own file would pick one over both levels, since
# the flat netlist has no hardened tile. The mode's file still gives the
# clock slew limits. A placed layout has no tree, and takes the mode's file.
FLAT_SDC_func ?= constraints/ssc_top_func.sdc
FLAT_SDC_shift ?= constraints/ssc_top_shift.sdc
FLAT_SDC_capture ?= constraints/ssc_top_capture.sdc
ifeq ($(LAYOUT_STAGE),final)
flat_timing_sdc = $(HANDOFF)/$(TOP_MODULE)_$(1)_$(2).sdc
else
flat_timing_sdc = $(FLAT_SDC_$(1))
endif
$(foreach mode,func shift capture,$(foreach corner,slow fast,\
  $(eval FLAT_TIMING_SDC_$(mode)_$(corner) ?= $(call flat_timing_sdc,$(mode),$(corner)))))

define flat_session
flat-timing: $(LAYOUT_CHECKS)/flat/$(1)_$(2)/pass
$(LAYOUT_CHECKS)/flat/$(1)_$(2)/pass: $(LAYOUT_TILE_DEF) $(LAYOUT_TOP_DEF) $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) \
  $(FLAT_TILE_SPEF_$(2)) $(FLAT_TOP_SPEF_$(2)) $(FLAT_SDC_$(1)) $(FLAT_TIMING_SDC_$(1)_$(2)) $(TOP_SDC) checks/flat_timing.tcl checks/timing_report.tcl
	mkdir -p $$(@D)
	export CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_REPORTS=$$(@D) CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(TILE_LIBS_$(2))" \
	  CHECK_TILE_NETLIST=$(FLAT_TILE_NETLIST) CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  CHECK_TILE_SPEF=$(FLAT_TILE_SPEF_$(2)) CHECK_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) CHECK_SDC=$(FLAT_SDC_$(1)) \
	  CHECK_TIMING_SDC=$(FLAT_TIMING_SDC_$(1)_$(2)) CHECK_CLOCKS=$(FLAT_CLOCKS) CHECK_SRAM_LEAD=$(SRAM_CLOCK_LEAD); \
	  $$(call layout_session,checks/flat_timing.tcl,$$(@D)/session.log)
	touch $$@
endef
$(foreach mode,func shift capture,$(foreach corner,slow fast,$(eval $(call flat_session,$(mode),$(corner)))))

# Floorplan rules of both levels
check-top-layout: $(LAYOUT_CHECKS)/top_layout/pass
$(LAYOUT_CHECKS)/top_layout/pass: $(LAYOUT_TOP_DEF) $(LAYOUT_TILE_LEF) checks/top_layout.tcl checks/layout_setup.tcl
	mkdir -p $(@D)
	export CHECK_LEFS="$(LAYOUT_LEFS) $(LAYOUT_TILE_LEF)" CHECK_DEF=$(LAYOUT_TOP_DEF) CHECK_OUTLINE="$(LAYOUT_OUTLINE)" \
	  CHECK_SCAN_SIDE=$(LAYOUT_SCAN_SIDE); \
	  $(call layout_session,checks/top_layout.tcl,$(@D)/session.log)
	touch $@

check-tile-layout: $(LAYOUT_CHECKS)/tile_layout/pass
$(LAYOUT_CHECKS)/tile_layout/pass: $(LAYOUT_TILE_DEF) $(TILE_CONFIG) checks/tile_layout.tcl checks/layout_setup.tcl
	mkdir -p $(@D)
	export CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(LAYOUT_TILE_DEF) CHECK_CONFIG=$(TILE_CONFIG); \
	  $(call layout_session,checks/tile_layout.tcl,$(@D)/session.log)
	touch $@

# Bad inputs
# Each breaks one rule of a good input, and the checks must refuse it.
$(LAYOUT_TESTS)/bad/top.done: $(LAYOUT_TOP_DEF) $(LAYOUT_TILE_LEF) checks/bad_layouts.tcl
	mkdir -p $(@D)
	CHECK_LEVEL=top CHECK_BAD=$(@D) CHECK_LEFS="$(LAYOUT_LEFS) $(LAYOUT_TILE_LEF)" CHECK_DEF=$(LAYOUT_TOP_DEF) CHECK_OUTLINE="$(LAYOUT_OUTLINE)" \
	  $(pnr) checks/bad_layouts.tcl > $(@D)/top.log 2>&1 || { tail -n 3 $(@D)/top.log; exit 1; }
	touch $@

$(LAYOUT_TESTS)/bad/tile.done: $(LAYOUT_TILE_DEF) $(TILE_CONFIG) checks/bad_layouts.tcl
	mkdir -p $(@D)
	CHECK_LEVEL=tile CHECK_BAD=$(@D) CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(LAYOUT_TILE_DEF) CHECK_CONFIG=$(TILE_CONFIG) \
	  $(pnr) checks/bad_layouts.tcl > $(@D)/tile.log 2>&1 || { tail -n 3 $(@D)/tile.log; exit 1; }
	touch $@

# A period of 4 ns and a hold uncertainty of 2 ns on clk, in the timed
# constraints of the functional mode at the slow corner
$(LAYOUT_TESTS)/bad/tight.sdc: $(FLAT_TIMING_SDC_func_slow) checks/layout.mk
	mkdir -p $(@D)
	sed -e '/create_clock -name clk /s/-period [^ ]*/-period 4.0/' \
	  -e '/^set_clock_uncertainty -hold .*\(get_clocks clk\]\| clk\)$$/s/-hold [0-9.]*/-hold 2.0/' $< > $@
	grep -q -- '-period 4.0 ' $@ && grep -q -- '-hold 2.0 ' $@

# A clock-path transition limit that no tree meets
$(LAYOUT_TESTS)/bad/clock_slew.sdc: $(FLAT_SDC_func) checks/layout.mk
	mkdir -p $(@D)
	{ cat $<; echo 'set_max_transition 0.02 -clock_path [get_clocks clk]'; } > $@

# The wire to one tile's clock pin, and the clock's first wire, made slow
$(LAYOUT_TESTS)/bad/tile_pin_late.spef: $(FLAT_TOP_SPEF_slow) checks/bad_parasitics.tcl checks/layout.mk
	mkdir -p $(@D)
	tclsh checks/bad_parasitics.tcl $< $@ u_tile3:clk 20000

$(LAYOUT_TESTS)/bad/root_slow.spef: $(FLAT_TOP_SPEF_slow) checks/bad_parasitics.tcl checks/layout.mk
	mkdir -p $(@D)
	tclsh checks/bad_parasitics.tcl $< $@ clk 200000

$(LAYOUT_TESTS)/bad/fabric_root_slow.spef: $(FLAT_TOP_SPEF_slow) checks/bad_parasitics.tcl checks/layout.mk
	mkdir -p $(@D)
	tclsh checks/bad_parasitics.tcl $< $@ fabric_clk 200000

LAYOUT_BAD_INPUTS := $(addprefix $(LAYOUT_TESTS)/bad/,top.done tile.done tight.sdc clock_slew.sdc \
  tile_pin_late.spef root_slow.spef fabric_root_slow.spef)

test-own-checks-layout: $(LAYOUT_BAD_INPUTS)
	LAYOUT_TESTS=$(LAYOUT_TESTS) MAKE="$(MAKE)" checks/test_layout.sh
