# Hand-off views held to the final layouts and to the routed top's timing

VIEWS_CHECKS ?= $(BUILD)/$(CHECKS_NAME)/views
VIEWS_TESTS ?= $(VIEWS_CHECKS)/tests

# Views and layouts
# VIEWS_HANDOFF may name another set of views, with the layouts and the
# top's final SDC that they were written from.
VIEWS_HANDOFF ?= $(HANDOFF)
VIEWS_TILE_DEF ?= $(TILE)/final/$(TILE_MODULE).def
VIEWS_TOP_DEF ?= $(SHIP_TOP)/final/$(TOP_MODULE).def
VIEWS_TOP_SDC ?= $(SHIP_RESULTS)/6_final.sdc
VIEWS_TILE_LEF ?= $(VIEWS_HANDOFF)/$(TILE_MODULE).lef
VIEWS_TOP_LEF ?= $(VIEWS_HANDOFF)/$(TOP_MODULE).lef
VIEWS_TOP_NETLIST ?= $(VIEWS_HANDOFF)/$(TOP_MODULE).v
$(foreach corner,slow typ fast,$(eval VIEWS_TILE_LIB_$(corner) ?= $(VIEWS_HANDOFF)/$(TILE_MODULE)_$(corner).lib))
$(foreach corner,slow fast,$(eval VIEWS_TOP_LIB_$(corner) ?= $(VIEWS_HANDOFF)/$(TOP_MODULE)_$(corner).lib))
$(foreach corner,slow fast,$(eval VIEWS_TOP_SPEF_$(corner) ?= $(VIEWS_HANDOFF)/$(TOP_MODULE)_$(corner).spef))
VIEWS_LEFS = $(TECH_LEF) $(CELL_LEF) $(KIT_SRAM)/lef/$(SRAM).lef
VIEWS_CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Points of the comparison, in ns and pF
# The chip drives an input with a slew of up to 0.5 ns, at the pin itself or
# at the input of the constraints' driving cell, and loads an output with
# up to 50 fF.
VIEWS_CLOCK_SLEWS ?= 0.05 0.15 0.3 0.5
VIEWS_SLEWS ?= 0.05 0.15 0.3 0.5
VIEWS_DRIVER_SLEWS ?= $(VIEWS_SLEWS)
VIEWS_LOADS ?= 0.005 0.010 0.025 0.050
VIEWS_DRIVER ?= $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) -pin \([^ ]*\) .*/\1 \2/p' constraints/ssc_top_ports.sdc)

# The build's own views are brought up to date first, which needs both
# sign-off runs, whose parasitics and netlists they carry. make signoff runs
# the checks after those.
ifeq ($(VIEWS_HANDOFF),$(HANDOFF))
VIEWS_UPDATE := $(MAKE) --no-print-directory handoff
endif

# $(call views_session,script,log) runs one session and shows the check's
# own lines, or the end of the log when the session stopped early.
views_session = status=0; $(pnr) $(1) > $(2) 2>&1 || status=$$?; \
  grep -E '^(  |FAIL |View check)' $(2) || true; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(2); then tail -n 3 $(2); fi; exit $$status

.PHONY: check-views test-own-checks-views
check-views test-own-checks-views: NUM_CORES := 4
own-checks: check-views

# Port timing of the routed top and of its model, one corner a session,
# then the check of each level. Every session runs, so that one report
# shows every failure.
check-views:
	$(VIEWS_UPDATE)
	rm -rf $(VIEWS_CHECKS)/run
	mkdir -p $(VIEWS_CHECKS)/run
	export VIEWS_NETLIST=$(VIEWS_TOP_NETLIST) VIEWS_SDC=$(VIEWS_TOP_SDC) VIEWS_CLOCK_SLEWS="$(VIEWS_CLOCK_SLEWS)" \
	  VIEWS_SLEWS="$(VIEWS_SLEWS)" VIEWS_DRIVER_SLEWS="$(VIEWS_DRIVER_SLEWS)" VIEWS_LOADS="$(VIEWS_LOADS)" \
	  VIEWS_DRIVER="$(VIEWS_DRIVER)"; \
	failed=0; \
	for corner in slow fast; do \
	  case $$corner in \
	    slow) cells=$(VIEWS_CELL_LIB_slow); tile=$(VIEWS_TILE_LIB_slow); spef=$(VIEWS_TOP_SPEF_slow); model=$(VIEWS_TOP_LIB_slow) ;; \
	    fast) cells=$(VIEWS_CELL_LIB_fast); tile=$(VIEWS_TILE_LIB_fast); spef=$(VIEWS_TOP_SPEF_fast); model=$(VIEWS_TOP_LIB_fast) ;; \
	  esac; \
	  run=$(VIEWS_CHECKS)/run/$$corner; \
	  mkdir -p $$run; \
	  VIEWS_LIBS="$$cells $$tile" VIEWS_SPEF=$$spef VIEWS_FIGURES=$$run/routed.txt \
	    $(pnr) checks/views_timing.tcl > $$run/routed.log 2>&1 \
	    || { echo "routed timing at $$corner stopped:"; tail -n 3 $$run/routed.log; }; \
	  VIEWS_LIBS=$$cells VIEWS_MODEL=$$model VIEWS_FIGURES=$$run/model.txt \
	    $(pnr) checks/views_timing.tcl > $$run/model.log 2>&1 \
	    || { echo "model timing at $$corner stopped:"; tail -n 3 $$run/model.log; }; \
	done; \
	( export VIEWS_LEVEL=$(TILE_MODULE) VIEWS_REPORTS=$(VIEWS_CHECKS)/run/$(TILE_MODULE) VIEWS_LEFS="$(VIEWS_LEFS)" \
	    VIEWS_LEF=$(VIEWS_TILE_LEF) VIEWS_DEF=$(VIEWS_TILE_DEF) \
	    VIEWS_LIBERTY="slow $(VIEWS_TILE_LIB_slow) typ $(VIEWS_TILE_LIB_typ) fast $(VIEWS_TILE_LIB_fast)"; \
	  $(call views_session,checks/views.tcl,$(VIEWS_CHECKS)/run/$(TILE_MODULE).log) ) || failed=1; \
	( export VIEWS_LEVEL=$(TOP_MODULE) VIEWS_REPORTS=$(VIEWS_CHECKS)/run/$(TOP_MODULE) VIEWS_LEFS="$(VIEWS_LEFS) $(VIEWS_TILE_LEF)" \
	    VIEWS_LEF=$(VIEWS_TOP_LEF) VIEWS_DEF=$(VIEWS_TOP_DEF) \
	    VIEWS_LIBERTY="slow $(VIEWS_TOP_LIB_slow) fast $(VIEWS_TOP_LIB_fast)" \
	    VIEWS_FIGURES="$(foreach corner,slow fast,$(corner) $(VIEWS_CHECKS)/run/$(corner)/routed.txt $(VIEWS_CHECKS)/run/$(corner)/model.txt)"; \
	  $(call views_session,checks/views.tcl,$(VIEWS_CHECKS)/run/$(TOP_MODULE).log) ) || failed=1; \
	exit $$failed

# Bad views
# Each is made from a good view and must fail the check for its own reason.
$(VIEWS_TESTS)/bad/moved_pin.lef: $(VIEWS_TILE_LEF) checks/bad_views.tcl
	mkdir -p $(@D)
	tclsh checks/bad_views.tcl move_pin $< $@ cfg_slot_map[0] 20

$(VIEWS_TESTS)/bad/dropped_arc.lib: $(VIEWS_TOP_LIB_slow) checks/bad_views.tcl
	mkdir -p $(@D)
	tclsh checks/bad_views.tcl drop_arc $< $@ sens_valid setup_rising

$(VIEWS_TESTS)/bad/slowed_arc.lib: $(VIEWS_TOP_LIB_fast) checks/bad_views.tcl
	mkdir -p $(@D)
	tclsh checks/bad_views.tcl slow_arc $< $@ act_valid rising_edge 0.1

# Optimistic only at the slowest pin slew, which a check at one slew misses
$(VIEWS_TESTS)/bad/shrunk_setup.lib: $(VIEWS_TOP_LIB_slow) checks/bad_views.tcl
	mkdir -p $(@D)
	tclsh checks/bad_views.tcl shrink_arc $< $@ act_ready setup_rising 0.1 0.5

VIEWS_BAD_INPUTS := $(addprefix $(VIEWS_TESTS)/bad/,moved_pin.lef dropped_arc.lib slowed_arc.lib shrunk_setup.lib)

test-own-checks-views: $(VIEWS_BAD_INPUTS)
	VIEWS_TESTS=$(VIEWS_TESTS) MAKE="$(MAKE)" checks/test_views.sh
