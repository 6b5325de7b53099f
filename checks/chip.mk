# Chip-level timing of the shipped top's hand-off views

CHIP_CHECKS ?= $(BUILD)/$(CHECKS_NAME)/chip
CHIP_MODES := func shift capture
CHIP_CORNERS := slow fast
CHIP_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(HANDOFF)/$(TOP_MODULE)_slow.lib
CHIP_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(HANDOFF)/$(TOP_MODULE)_fast.lib

# Neighbours clocked later than the balance point by this much must fail
CHIP_BAD_SHIFT := 0.5

# Clockings
# balance is the integration notes' contract and must pass. latest (every
# neighbour at the latest arrival at any register of either level, from the
# flat check) and tree_path (at the Liberty's clock tree path values) show
# what the other readings would cost, and are reported only.
CHIP_CLOCKINGS := balance latest tree_path

# $(call chip_session,mode,corner,clocking,folder,extra settings)
define chip_session
	mkdir -p $(4)
	status=0; export CHIP_MODE=$(1) CHIP_CORNER=$(2) CHIP_CLOCKING=$(3) CHIP_REPORTS=$(4) \
	  CHIP_LIBS="$(CHIP_LIBS_$(2))" CHIP_BLOCK_LIB=$(HANDOFF)/$(TOP_MODULE)_$(2).lib \
	  CHIP_BLOCK_NETLIST=$(HANDOFF)/$(TOP_MODULE).v CHIP_SDC=$(HANDOFF)/$(TOP_MODULE)_$(1)_$(2).sdc \
	  CHIP_BALANCE=$(HANDOFF)/$(TOP_MODULE)_balance.txt \
	  CHIP_LATEST_clk=$$$$(sed -n 's/^clock_insertion_ns //p' $(LAYOUT_CHECKS)/flat/func_$(2)/figures.txt) \
	  CHIP_LATEST_fabric_clk=$$$$(sed -n 's/^fabric_clk_insertion_ns //p' $(LAYOUT_CHECKS)/flat/func_$(2)/figures.txt) $(5); \
	  $(pnr) checks/chip_timing.tcl > $(4)/session.log 2>&1 || status=$$$$?; \
	  grep -E '^(  |FAIL |Chip timing)' $(4)/session.log; \
	  if ! grep -q '^Chip timing, ' $(4)/session.log; then tail -n 3 $(4)/session.log; exit 2; fi; \
	  echo $$$$status > $(4)/status
endef

chip_inputs = $(CHIP_LIBS_$(2)) $(HANDOFF)/$(TOP_MODULE).v $(HANDOFF)/$(TOP_MODULE)_$(1)_$(2).sdc \
  $(HANDOFF)/$(TOP_MODULE)_balance.txt $(LAYOUT_CHECKS)/flat/func_$(2)/pass checks/chip_timing.tcl checks/timing_report.tcl

define chip_target
$(CHIP_CHECKS)/$(1)_$(2)_$(3)/status: $(call chip_inputs,$(1),$(2))
$(call chip_session,$(1),$(2),$(3),$$(@D))
endef
$(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(foreach clocking,$(CHIP_CLOCKINGS),\
  $(eval $(call chip_target,$(mode),$(corner),$(clocking))))))
CHIP_STATUS := $(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(foreach clocking,$(CHIP_CLOCKINGS),\
  $(CHIP_CHECKS)/$(mode)_$(corner)_$(clocking)/status)))

# Worst port slack of each group, by mode, corner and clocking
.PHONY: chip-timing test-chip-timing
own-checks: chip-timing test-chip-timing
chip-timing: $(CHIP_STATUS)
	@{ printf '%-8s %-5s %-10s %-11s %-9s %-9s\n' mode corner clocking group setup_ns hold_ns; \
	  for status in $(CHIP_STATUS); do \
	    run=$$(basename $$(dirname $$status)); \
	    awk -v run=$$run '{ split(run, part, "_"); clocking = part[3]; if (part[4] != "") clocking = clocking "_" part[4] } \
	      /_setup_slack_ns / { group = $$1; sub(/_setup_slack_ns/, "", group); setup[group] = $$2; order[++count] = group } \
	      /_hold_slack_ns / { group = $$1; sub(/_hold_slack_ns/, "", group); hold[group] = $$2 } \
	      END { for (i = 1; i <= count; i++) printf "%-8s %-5s %-10s %-11s %-9s %-9s\n", part[1], part[2], clocking, \
	        order[i], setup[order[i]], hold[order[i]] }' $$(dirname $$status)/figures.txt; \
	  done; } | tee $(CHIP_CHECKS)/summary.txt
	@failed=0; for status in $(filter %_balance/status,$(CHIP_STATUS)); do \
	  if [ "$$(cat $$status)" != 0 ]; then echo "chip timing: $$(dirname $$status) fails at the balance point"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "chip timing: PASS at the balance point in every mode and corner ($(words $(filter %_balance/status,$(CHIP_STATUS))) sessions)"

# Bad input: neighbours clocked late, which must fail
define chip_bad_target
$(CHIP_CHECKS)/bad/late_$(1)/status: $(call chip_inputs,func,$(1))
$(call chip_session,func,$(1),late,$$(@D),CHIP_SHIFT=$(CHIP_BAD_SHIFT))
endef
$(foreach corner,$(CHIP_CORNERS),$(eval $(call chip_bad_target,$(corner))))

test-chip-timing: $(foreach corner,$(CHIP_CORNERS),$(CHIP_CHECKS)/bad/late_$(corner)/status)
	@failed=0; for status in $^; do \
	  folder=$$(dirname $$status); \
	  if [ "$$(cat $$status)" = 1 ] && grep -q '^FAIL .* slack -' $$folder/session.log; then \
	    echo "$$(basename $$folder): refused, $$(grep -c '^FAIL ' $$folder/session.log) failures"; \
	  else \
	    echo "$$(basename $$folder): the check passed neighbours $(CHIP_BAD_SHIFT) ns late (log in $$folder/session.log)"; failed=1; \
	  fi; \
	done; exit $$failed
