# Register and clock gate activity of the RTL on the workload, included by the Makefile

# The probe is bound into the design as the bound checkers are, and the testbench runs at
# the grade's period, as it does for the power figures of sign-off.
ACTIVITY_OUT ?= build/activity/grade$(GRADE)
ACTIVITY_CASE ?= workload
ACTIVITY_PROBE ?= checks/activity_probe.sv

.PHONY: activity
activity: $(CHECK_RTL) $(ACTIVITY_PROBE) tb/ssc_top_tb.sv
	$(simulator_ready)
	rm -rf $(ACTIVITY_OUT)
	mkdir -p $(ACTIVITY_OUT)
	printf '%s\n' +case=$(ACTIVITY_CASE) +period_ns=$(COMPUTE_PERIOD) $(BOUND_MODELS) $(CHECK_RTL) \
	  tb/ssc_top_tb.sv $(ACTIVITY_PROBE) > $(ACTIVITY_OUT)/files.f
	timeout 600 $(call simulate,ssc_top_tb,$(ACTIVITY_OUT)/files.f,$(ACTIVITY_OUT)) || { tail -20 $(ACTIVITY_OUT)/sim.log; exit 1; }
	grep -q "^BENCH PASS" $(ACTIVITY_OUT)/sim.log || { echo "activity: the testbench did not pass"; exit 1; }
	grep -q "^activity: table written" $(ACTIVITY_OUT)/sim.log || { grep "^activity" $(ACTIVITY_OUT)/sim.log; exit 1; }
	sed -n '/^activity: [0-9]* samples/,/^activity: table written/p' $(ACTIVITY_OUT)/sim.log | grep -v "^activity: table written" \
	  | tee $(ACTIVITY_OUT)/activity.rst

# Power of the spare flops' clocks on the workload, from the checked top's
# sign-off run: the flops and the clock buffers that serve only them
.PHONY: spare-clock-power
spare-clock-power:
	python3 checks/spare_clock.py $(SIGNOFF_OUT)/$(SHIP_NAME)$(VARIANT)/layout/final.v \
	  $(SIGNOFF_OUT)/$(SHIP_NAME)$(VARIANT)/power/instances.tsv

# SRAM power from counted accesses
# Sign-off weights each clock condition of the SRAM's Liberty by the product of
# the enables' separate probabilities, but A_MEN and A_REN rise together on every
# read, so it puts an SRAM at about a third of its clock energy. The probe counts
# the enable states edge by edge on the checked top's testbench and cases, and
# the script puts the counted figures in place of sign-off's in the top's total.
SRAM_POWER_OUT := $(BUILD)/$(CHECKS_NAME)/sram_power
SRAM_POWER_LOG := $(SRAM_POWER_OUT)/workload/sim.log
SRAM_POWER_LIB := $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_POWER_ARGS = --cell $(SRAM) --tile $(TILE_MODULE) \
  --tile-run $(SIGNOFF_OUT)/$(TILE_MODULE)$(VARIANT) --top-run $(SIGNOFF_OUT)/$(SHIP_NAME)$(VARIANT) \
  --config signoff/$(SHIP_NAME).toml --define grade=$(GRADE) --define variant=$(VARIANT) \
  --goals checks/counted_power.toml --grade $(GRADE)

$(SRAM_POWER_LOG): $(CHECK_RTL) $(BOUND_TB) $(BOUND_CASES_DIR)/workload.txt checks/sram_power_probe.sv
	$(simulator_ready)
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' +case=workload +period_ns=$(COMPUTE_PERIOD) \
	  $(if $(filter tests/cases,$(BOUND_CASES_DIR)),,+cases=$(BOUND_CASES_DIR)) \
	  $(BOUND_MODELS) $(CHECK_RTL) $(BOUND_TB) checks/sram_power_probe.sv > $(@D)/files.f
	timeout 600 $(call simulate,ssc_top_tb,$(@D)/files.f,$(@D)) || { tail -20 $@; exit 1; }
	grep -q "^BENCH PASS" $@ || { echo "sram power: the testbench did not pass"; exit 1; }

.PHONY: sram-power test-sram-power
own-checks: sram-power
sram-power: $(SRAM_POWER_LOG) checks/sram_power.py checks/counted_power.toml
	python3 checks/sram_power.py $< --liberty $(SRAM_POWER_LIB) $(SRAM_POWER_ARGS) | tee $(SRAM_POWER_OUT)/sram_power.txt

# The script must refuse a Liberty without the read condition of the SRAM
# clock, a probe log that lacks one tile and a goal file without this top.
test-sram-power: $(SRAM_POWER_LOG) checks/sram_power.py checks/counted_power.toml
	rm -rf $(SRAM_POWER_OUT)/bad
	mkdir -p $(SRAM_POWER_OUT)/bad
	awk '/internal_power *\(\)/ { held = 1; group = ""; depth = 0 } \
	  held { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (depth == 0) { held = 0; if (group !~ /"A_MEN +& +!A_WEN +& +A_REN"/) printf "%s", group }; next } \
	  { print }' $(SRAM_POWER_LIB) > $(SRAM_POWER_OUT)/bad/no_read.lib
	grep -q '"A_MEN *& *!A_WEN *& *A_REN"' $(SRAM_POWER_LIB)
	! grep -q '"A_MEN *& *!A_WEN *& *A_REN"' $(SRAM_POWER_OUT)/bad/no_read.lib
	if python3 checks/sram_power.py $(SRAM_POWER_LOG) --liberty $(SRAM_POWER_OUT)/bad/no_read.lib $(SRAM_POWER_ARGS) \
	    > $(SRAM_POWER_OUT)/bad/no_read.log 2>&1; then echo "a Liberty without the read condition passed"; exit 1; fi
	grep "no internal_power condition of A_CLK holds for A_MEN & !A_WEN & A_REN" $(SRAM_POWER_OUT)/bad/no_read.log
	grep -q "u_tile3\.u_sram\." $(SRAM_POWER_LOG)
	grep -v "u_tile3\.u_sram\." $(SRAM_POWER_LOG) > $(SRAM_POWER_OUT)/bad/no_tile3.log
	if python3 checks/sram_power.py $(SRAM_POWER_OUT)/bad/no_tile3.log --liberty $(SRAM_POWER_LIB) $(SRAM_POWER_ARGS) \
	    > $(SRAM_POWER_OUT)/bad/no_tile3.run.log 2>&1; then echo "a probe log without u_tile3 passed"; exit 1; fi
	grep "no probe line of u_tile3" $(SRAM_POWER_OUT)/bad/no_tile3.run.log
	awk '/^\[/ { skip = ($$0 == "[$(SHIP_NAME)]") } !skip' checks/counted_power.toml > $(SRAM_POWER_OUT)/bad/no_top.toml
	grep -q "^\[$(SHIP_NAME)\]" checks/counted_power.toml
	if python3 checks/sram_power.py $(SRAM_POWER_LOG) --liberty $(SRAM_POWER_LIB) \
	    $(subst checks/counted_power.toml,$(SRAM_POWER_OUT)/bad/no_top.toml,$(SRAM_POWER_ARGS)) \
	    > $(SRAM_POWER_OUT)/bad/no_top.log 2>&1; then echo "a goal file without $(SHIP_NAME) passed"; exit 1; fi
	grep "no grade$(GRADE)_mw for $(SHIP_NAME)" $(SRAM_POWER_OUT)/bad/no_top.log
