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
