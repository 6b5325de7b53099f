# Scan shift, four-state reset and bound checker simulations, included by the Makefile

# Netlists under test
# The routed netlists by default. Until they exist, the placed ones can be
# given on the command line, for example
#   make scan-shift-tile CHECK_TILE_NETLIST=build/ssc_tile/placed.v
CHECK_TILE_NETLIST ?= $(TILE)/final/$(TILE_MODULE).v
CHECK_TOP_NETLIST ?= $(SHIP_TOP)/final/$(TOP_MODULE).v
CHECK_RTL ?= $(sort $(TILE_RTL) $(TOP_RTL))
SIM_OUT ?= $(BUILD)/$(CHECKS_NAME)

$(TILE)/final/$(TILE_MODULE).v: $(TILE)/final/$(TILE_MODULE).def
$(SHIP_TOP)/final/$(TOP_MODULE).v: $(SHIP_TOP)/final/$(TOP_MODULE).def

# Cell models
# Scan shift runs on models built from the Liberty views, whose flops update
# with nonblocking assignments and so cannot race a clock tree. They leave out
# the clock gate, whose model comes from tb/cells. The four-state check needs
# the kit's own models instead, which keep an unknown reset unknown.
SIM_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SIM_SRAM_LIB := $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
LIBERTY_MODELS := $(BUILD)/checks/cells/liberty_cells.v

$(LIBERTY_MODELS): $(SIM_CELL_LIB) $(SIM_SRAM_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(SIM_CELL_LIB); write_verilog -noattr $(@D)/stdcell.v"
	yosys -q -p "read_liberty -lib $(SIM_SRAM_LIB); write_verilog -noattr -blackboxes $(@D)/sram.v"
	{ echo '`timescale 1ns/1ps'; cat $(@D)/stdcell.v $(@D)/sram.v; } > $@

KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SHIFT_MODELS := $(LIBERTY_MODELS) tb/cells/sg13g2_slgcp_1.v
FOUR_STATE_MODELS := -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v -v $(KIT_CELL_MODELS)/sg13g2_udp.v \
  -v $(KIT_SRAM)/verilog/$(SRAM).v -v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# A check fails when the simulator is not set up, and when its log lacks the
# bench's own pass line, as after a crash.
define simulator_ready
	@test -n '$(value simulate)' || { echo "tools/tools.mk defines no simulate"; exit 1; }
endef

# $(call scan_shift,top module,folder,netlists,defines)
# The chains are traced first, and the bench takes their lengths from
# folder/chains.svh.
define scan_shift
	$(simulator_ready)
	rm -rf $(2)
	mkdir -p $(2)
	tclsh checks/scan_chains.tcl -top $(1) -out $(2) -libs "$(SIM_CELL_LIB) $(SIM_SRAM_LIB)" -netlists "$(3)"
	printf '%s\n' +incdir+$(2) $(4) +define+TOP_MODULE=$(TOP_MODULE) +define+TILE_MODULE=$(TILE_MODULE) $(SHIFT_MODELS) $(3) checks/scan_shift_tb.sv > $(2)/files.f
	timeout 900 $(call simulate,scan_shift_tb,$(2)/files.f,$(2)) || { tail -20 $(2)/sim.log; exit 1; }
	grep -E "^(chain|scan shift)" $(2)/sim.log
	grep -q "^scan shift passed" $(2)/sim.log
endef

# $(call four_state,folder,design files)
define four_state
	$(simulator_ready)
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' +define+FUNCTIONAL +define+TOP_MODULE=$(TOP_MODULE) $(FOUR_STATE_MODELS) $(2) checks/four_state_tb.sv > $(1)/files.f
	timeout 900 $(call simulate,four_state_tb,$(1)/files.f,$(1)) || { tail -30 $(1)/sim.log; exit 1; }
	grep -E "^(four-state|[a-z_]+(\[[0-9]+\])?: FAIL)" $(1)/sim.log
	grep -q "^four-state check passed" $(1)/sim.log
endef

.PHONY: scan-shift-tile scan-shift-top four-state four-state-rtl four-state-netlist test-own-checks-sim

scan-shift-tile: $(CHECK_TILE_NETLIST) $(LIBERTY_MODELS)
	$(call scan_shift,$(TILE_MODULE),$(SIM_OUT)/shift_tile,$(CHECK_TILE_NETLIST),)

# The top's netlist holds the tile as a block, so the tile's netlist goes in
# with it and the tile chains are shifted through real flops.
scan-shift-top: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(LIBERTY_MODELS)
	$(call scan_shift,$(TOP_MODULE),$(SIM_OUT)/shift_top,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),+define+SHIFT_TOP)

four-state: four-state-rtl four-state-netlist

four-state-rtl: $(CHECK_RTL)
	$(call four_state,$(SIM_OUT)/four_state_rtl,$(CHECK_RTL))

four-state-netlist: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	$(call four_state,$(SIM_OUT)/four_state_netlist,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))

own-checks: scan-shift-tile scan-shift-top four-state bound-checks

# Bound checkers
# The testbench runs every case on the RTL with checkers bound into the
# design, which compare each state written back with the model's, count
# the edges of every tile's datapath clock and hold every other clock gate
# to the loads behind it. The sign-off bench may not reach inside the
# design, so these runs are the project's own.
BOUND_RTL ?= $(CHECK_RTL)
BOUND_TB ?= tb/ssc_top_tb.sv
BOUND_CASES_DIR ?= tests/cases
BOUND_CASES ?=
# The testbench runs at the grade's compute period.
BOUND_PLUSARGS ?= +period_ns=$(COMPUTE_PERIOD)
BOUND_CHECKERS ?= tb/bound/ssc_state_checker.sv tb/bound/ssc_gate_checker.sv tb/bound/ssc_power_gate_checker.sv
BOUND_BINDS ?= tb/bound/ssc_binds.sv tb/bound/ssc_power_binds.sv
BOUND_MODELS := -v $(KIT_SRAM)/verilog/$(SRAM).v -v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.v

.PHONY: bound-checks test-bound-checks test-power-gates

# With no BOUND_CASES, every case script in BOUND_CASES_DIR runs. The state
# checker finds a case's states beside its script.
bound-checks: $(BOUND_RTL) $(BOUND_CHECKERS) $(BOUND_BINDS) $(BOUND_TB)
	$(simulator_ready)
	cases="$(BOUND_CASES)"; \
	if [ -z "$$cases" ]; then cases=$$(cd $(BOUND_CASES_DIR) && ls *.txt | sed 's/\.txt$$//'); fi; \
	test -n "$$cases"; \
	failed=0; \
	for name in $$cases; do \
	  folder=$(SIM_OUT)/bound/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  printf '%s\n' +case=$$name $(BOUND_PLUSARGS) $(if $(filter tests/cases,$(BOUND_CASES_DIR)),,+states=$(BOUND_CASES_DIR)/$$name.states +cases=$(BOUND_CASES_DIR)) \
	    $(BOUND_CHECKERS) $(BOUND_MODELS) $(BOUND_RTL) $(BOUND_TB) $(BOUND_BINDS) > $$folder/files.f; \
	  status=0; \
	  timeout 300 $(call simulate,ssc_top_tb,$$folder/files.f,$$folder) || status=$$?; \
	  checks/bound_verdict.sh $$folder/sim.log $$status || failed=$$((failed + 1)); \
	done; \
	echo "bound checks: $$failed of $$(echo $$cases | wc -w) runs failed"; \
	test $$failed -eq 0

# Each checker must refuse one bad input: a flipped bit in the expected
# states, a tile clock gate held open and one closed too early.
test-bound-checks:
	checks/bound_bad_inputs.sh $(SIM_OUT)/bound/bad "$(CHECK_RTL)"

# Each power gate checker must refuse a gate that opens too often, a slot
# gate that stops a refill's end and a datapath gate that closes on a
# feeder that is not idle.
test-power-gates:
	checks/power_gate_bad_inputs.sh $(SIM_OUT)/power_gates/bad "$(CHECK_RTL)"

# Bad inputs that each check must refuse, made from the placed netlists and the RTL
# The placed netlists are taken as they stand and not rebuilt, so that this
# test never starts the flow under a layout in progress.
test-own-checks-sim: $(LIBERTY_MODELS)
	test -f $(TILE)/placed.v && test -f $(TOP)/placed.v
	checks/bad_inputs.sh $(TILE)/placed.v $(TOP)/placed.v $(BUILD)/checks/bad "$(CHECK_RTL)"

# Cells of the clock gates' enable cones that no scan pattern observes
# Scan capture holds every gate open through test_mode, so a cell whose
# every path ends at a gate's enable is covered only by the testbench. The
# counts go to the release notes.
ENABLE_CONES := $(SIM_OUT)/enable_cones
ENABLE_CONE_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: enable-cones
enable-cones: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(ENABLE_CONES)
	python3 checks/enable_cones.py $(CHECK_TILE_NETLIST) $(ENABLE_CONE_LIBS) $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib \
	  --top $(TILE_MODULE) --out $(ENABLE_CONES)/$(TILE_MODULE).txt
	python3 checks/enable_cones.py $(CHECK_TOP_NETLIST) $(ENABLE_CONE_LIBS) $(TILE)/abstract/$(TILE_MODULE)_typ.lib \
	  --top $(TOP_MODULE) --out $(ENABLE_CONES)/$(TOP_MODULE).txt
