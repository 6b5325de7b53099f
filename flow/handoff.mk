# Hand-off views of the tile and the top, collected in the grade's handoff folder
# Included by the project's Makefile after top.mk, whose variables it uses.

HANDOFF := $(BUILD)/$(HANDOFF_NAME)
TOP_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TILE)/abstract/$(TILE_MODULE)_slow.lib
TOP_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TILE)/abstract/$(TILE_MODULE)_fast.lib

$(HANDOFF)/%: private NUM_CORES := $(TOP_CORES)
HANDOFF_MODES := func shift capture
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF)/$(TOP_MODULE)_$(mode)_$(corner).sdc))

# The top's views must come from the top built on the routed tile
.PHONY: handoff
ifeq ($(TILE_VIEWS),final)
handoff: $(HANDOFF)/$(TILE_MODULE).lef $(HANDOFF)/$(TOP_MODULE).gds $(HANDOFF)/$(TOP_MODULE).lef \
  $(HANDOFF)/$(TOP_MODULE)_slow.lib $(HANDOFF)/$(TOP_MODULE)_fast.lib \
  $(HANDOFF_SDCS) $(HANDOFF)/$(TOP_MODULE)_balance.txt \
  $(HANDOFF)/$(TILE_MODULE)_lvs.v $(HANDOFF)/$(TOP_MODULE)_lvs.v $(HANDOFF)/$(TILE_MODULE)_synth.v $(HANDOFF)/$(TOP_MODULE)_synth.v
	ls -l $(HANDOFF)
else
handoff:
	$(MAKE) --no-print-directory handoff TILE_VIEWS=final
endif

# Parasitics and netlists from sign-off
# Sign-off extracts a level once and scales its capacitance for each corner,
# and the top was signed off on those files. Its netlist of the layout is
# handed off with them, since the flow's own final netlist leaves out the
# antenna diodes that the parasitics connect to. They are taken only if that
# run read this very layout, which its report records by hash.
signoff_layout = hash=$$(sha256sum < $(2) | cut -c1-64); \
  if ! grep -q "$$hash" $(SIGNOFF_OUT)/$(1)/report.json; then \
    echo "$(1): no sign-off run of $(2) in $(SIGNOFF_OUT), so there are no parasitics to hand off"; exit 1; fi

# Tile
$(HANDOFF)/$(TILE_MODULE).lef: $(TILE)/abstract/$(TILE_MODULE).lef $(TILE)/final/$(TILE_MODULE).def
	@$(call signoff_layout,$(TILE_MODULE)$(VARIANT),$(TILE)/final/$(TILE_MODULE).def)
	mkdir -p $(@D)
	cp $(TILE)/final/$(TILE_MODULE).gds $(@D)/
	cp $(SIGNOFF_OUT)/$(TILE_MODULE)$(VARIANT)/layout/final.v $(@D)/$(TILE_MODULE).v
	cp $(TILE)/abstract/$(TILE_MODULE)_slow.lib $(TILE)/abstract/$(TILE_MODULE)_typ.lib $(TILE)/abstract/$(TILE_MODULE)_fast.lib $(@D)/
	cp $(SIGNOFF_OUT)/$(TILE_MODULE)$(VARIANT)/parasitics/slow_1p08V_125C.spef $(@D)/$(TILE_MODULE)_slow.spef
	cp $(SIGNOFF_OUT)/$(TILE_MODULE)$(VARIANT)/parasitics/fast_1p32V_m40C.spef $(@D)/$(TILE_MODULE)_fast.spef
	cp $< $@

# Top layout, netlist and parasitics
$(HANDOFF)/$(TOP_MODULE).gds: $(SHIP_TOP)/final/$(TOP_MODULE).def
	@$(call signoff_layout,$(SHIP_NAME)$(VARIANT),$<)
	mkdir -p $(@D)
	cp $(SIGNOFF_OUT)/$(SHIP_NAME)$(VARIANT)/layout/final.v $(@D)/$(TOP_MODULE).v
	cp $(SIGNOFF_OUT)/$(SHIP_NAME)$(VARIANT)/parasitics/slow_1p08V_125C.spef $(@D)/$(TOP_MODULE)_slow.spef
	cp $(SIGNOFF_OUT)/$(SHIP_NAME)$(VARIANT)/parasitics/fast_1p32V_m40C.spef $(@D)/$(TOP_MODULE)_fast.spef
	cp $(SHIP_TOP)/final/$(TOP_MODULE).gds $@

# Top abstract and timing views, one corner a session
# A session loads only its own corner's libraries and parasitics. With both
# corners loaded, the fast view would get the slow clock-to-output. The SDC
# is the flow's final one without set_driving_cell, because the buffer that
# it puts on clk would be counted into every arc.
$(HANDOFF)/$(TOP_MODULE).lef: $(HANDOFF)/$(TOP_MODULE).gds
	cp $(SHIP_RESULTS)/6_final.odb $(SHIP_RESULTS)/6_views.odb
	grep -v "^set_driving_cell" $(SHIP_RESULTS)/6_final.sdc > $(SHIP_RESULTS)/6_views.sdc
	for corner in slow fast; do \
	  cp $(@D)/$(TOP_MODULE)_$$corner.spef $(SHIP_RESULTS)/6_views.spef; \
	  $(SHIP_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner \
	    > $(SHIP_TOP)/views_$$corner.log 2>&1; \
	done
	cp $(SHIP_RESULTS)/$(TOP_MODULE).lef $@

# Margins of the top's timing views
# As written, the views are optimistic on the long inputs: the writer takes
# an input wire's delay at a step, and a chip's timer loads its driver with
# the pin's whole capacitance. Every setup, hold and clock-to-output table
# is moved by its largest shortfall against the routed top, measured with
# the view check's timing script over the chip's range at more points than
# the check uses (integration notes, section Timing models).
TOP_LIB_CLOCK_SLEWS := 0.05 0.15 0.3 0.5
TOP_LIB_SLEWS := 0.05 0.1 0.15 0.2 0.3 0.4 0.5
TOP_LIB_LOADS := 0.005 0.01 0.015 0.025 0.035 0.05
TOP_LIB_DRIVER := $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) -pin \([^ ]*\) .*/\1 \2/p' constraints/ssc_top_ports.sdc)

$(HANDOFF)/$(TOP_MODULE)_%.lib: $(HANDOFF)/$(TOP_MODULE).lef flow/handoff_margins.tcl checks/views_timing.tcl
	mkdir -p $(SHIP_TOP)/margins
	export VIEWS_NETLIST=$(@D)/$(TOP_MODULE).v VIEWS_SDC=$(SHIP_RESULTS)/6_final.sdc \
	  VIEWS_CLOCK_SLEWS="$(TOP_LIB_CLOCK_SLEWS)" VIEWS_SLEWS="$(TOP_LIB_SLEWS)" VIEWS_DRIVER_SLEWS="$(TOP_LIB_SLEWS)" \
	  VIEWS_LOADS="$(TOP_LIB_LOADS)" VIEWS_DRIVER="$(TOP_LIB_DRIVER)"; \
	VIEWS_LIBS="$(TOP_LIBS_$*)" VIEWS_SPEF=$(@D)/$(TOP_MODULE)_$*.spef VIEWS_FIGURES=$(SHIP_TOP)/margins/routed_$*.txt \
	  $(pnr) checks/views_timing.tcl > $(SHIP_TOP)/margins/routed_$*.log 2>&1; \
	VIEWS_LIBS=$(firstword $(TOP_LIBS_$*)) VIEWS_MODEL=$(SHIP_RESULTS)/$(TOP_MODULE)_$*.lib \
	  VIEWS_FIGURES=$(SHIP_TOP)/margins/model_$*.txt $(pnr) checks/views_timing.tcl > $(SHIP_TOP)/margins/model_$*.log 2>&1
	HANDOFF_LIB_IN=$(SHIP_RESULTS)/$(TOP_MODULE)_$*.lib HANDOFF_ROUTED=$(SHIP_TOP)/margins/routed_$*.txt \
	  HANDOFF_MODEL=$(SHIP_TOP)/margins/model_$*.txt HANDOFF_MARGINS=$(SHIP_TOP)/margins/$(TOP_MODULE)_$*.txt HANDOFF_LIB_OUT=$@ \
	  tclsh flow/handoff_margins.tcl
	head -n 3 $(SHIP_TOP)/margins/$(TOP_MODULE)_$*.txt

# Constraints of each mode at each corner, and the balance points
# The port budgets count from the register nearest the mean clock arrival
# of the built tree, which sign-off picks at each corner in a session of its
# own, so each corner gets a file of its own, written from a session with
# the final layout and that corner loaded. Unlike the views, they keep
# set_driving_cell. Each session also writes the balance point of each
# clock, and the balance table collects them.
define handoff_sdc
$$(HANDOFF)/$$(TOP_MODULE)_$(1)_$(2).sdc: $$(HANDOFF)/$$(TOP_MODULE).gds constraints/ssc_top_$(1).sdc \
  constraints/ssc_top_ports.sdc constraints/ssc_grade.sdc flow/handoff_sdc.tcl
	mkdir -p $$(SHIP_TOP)/balance
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DATABASE=$$(SHIP_RESULTS)/6_final.odb \
	  HANDOFF_MODE_SDC=constraints/ssc_top_$(1).sdc HANDOFF_LIBS="$$(TOP_LIBS_$(2))" \
	  HANDOFF_SPEF=$$(@D)/$$(TOP_MODULE)_$(2).spef HANDOFF_SDC=$$@.part HANDOFF_BALANCE=$$(SHIP_TOP)/balance/$(1)_$(2).txt \
	  $$(pnr) flow/handoff_sdc.tcl > $$(SHIP_TOP)/handoff_$(1)_$(2).log 2>&1 || { tail -n 3 $$(SHIP_TOP)/handoff_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(call handoff_sdc,$(mode),$(corner)))))
$(HANDOFF)/$(TOP_MODULE)_balance.txt: $(HANDOFF_SDCS)
	{ head -n 1 $(SHIP_TOP)/balance/func_slow.txt; \
	  for file in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(SHIP_TOP)/balance/$(mode)_$(corner).txt)); do \
	    grep -v '^#' $$file; done; } > $@

# Netlists with power pins for the chip's LVS
# They are written from the same final databases as the GDS, after the
# sign-off run's layout has been matched.
$(HANDOFF)/$(TILE_MODULE)_lvs.v: $(HANDOFF)/$(TILE_MODULE).lef flow/handoff_netlist.tcl
	HANDOFF_DATABASE=$(TILE_RESULTS)/6_final.odb HANDOFF_NETLIST=$@ \
	  $(pnr) flow/handoff_netlist.tcl > $(TILE)/handoff_netlist.log 2>&1

$(HANDOFF)/$(TOP_MODULE)_lvs.v: $(HANDOFF)/$(TOP_MODULE).gds flow/handoff_netlist.tcl
	HANDOFF_DATABASE=$(SHIP_RESULTS)/6_final.odb HANDOFF_NETLIST=$@ \
	  $(pnr) flow/handoff_netlist.tcl > $(SHIP_TOP)/handoff_netlist.log 2>&1

# Synthesized netlists of both levels
$(HANDOFF)/$(TILE_MODULE)_synth.v: $(TILE)/synth/$(TILE_MODULE).v $(HANDOFF)/$(TILE_MODULE).lef
	cp $< $@

$(HANDOFF)/$(TOP_MODULE)_synth.v: $(SHIP_TOP)/synth/$(TOP_MODULE).v $(HANDOFF)/$(TOP_MODULE).gds
	cp $< $@
