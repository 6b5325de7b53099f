# 12-slot derivative (release 1.6)
# The released RTL, model, testbench, cases and proof harnesses stay as they
# are. The derivative's patches are applied to a copy of the map re-send copy
# under build/12slot/sources, from which the derivative is synthesized and
# its model, cases, testbench and decoder proofs run. make SLOTS=12 builds
# its levels (see the Makefile).

SLOT12_PATCHES := $(sort $(wildcard derivative/12slot/*.patch))

.PHONY: slot12-sources slot12-model slot12-cases
slot12-sources: $(SLOT12_SOURCES)/applied

$(SLOT12_SOURCES)/stamps/sources: $(ECO_SOURCES)/applied FORCE
	$(call stamp,$(ECO_RELEASED) $(ECO_PATCHES) $(SLOT12_PATCHES) derivative/12slot/derivative.mk)

# The tile and top files take the names of their renamed modules
$(SLOT12_SOURCES)/applied: $(SLOT12_SOURCES)/stamps/sources
	rm -rf $(SLOT12_SOURCES)/rtl $(SLOT12_SOURCES)/model $(SLOT12_SOURCES)/tb $(SLOT12_SOURCES)/tests $(SLOT12_SOURCES)/formal
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(ECO_SOURCES)/tests $(ECO_SOURCES)/formal $(SLOT12_SOURCES)/
	for patch in $(SLOT12_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(SLOT12_SOURCES) < $$patch || exit 1; \
	done
	mv $(SLOT12_SOURCES)/rtl/ssc_tile.sv $(SLOT12_SOURCES)/rtl/ssc_tile_12slot.sv
	mv $(SLOT12_SOURCES)/rtl/ssc_top.sv $(SLOT12_SOURCES)/rtl/ssc_top_12slot.sv
	touch $@

$(sort $(filter $(SLOT12_SOURCES)/%,$(TILE_RTL) $(TOP_SYNTH_RTL))) $(SLOT12_SOURCES)/tb/ssc_top_tb.sv $(SLOT12_SOURCES)/tests/cases: $(SLOT12_SOURCES)/applied ;

# The patched model's own tests, and its generator must rewrite the patched
# case scripts exactly
slot12-model: $(SLOT12_SOURCES)/applied
	cd $(SLOT12_SOURCES) && python3 model/test_model.py

slot12-cases: $(SLOT12_SOURCES)/applied
	rm -rf build/12slot/generated
	mkdir -p build/12slot/generated/tests
	cp -r $(SLOT12_SOURCES)/model build/12slot/generated/
	cp -r $(SLOT12_SOURCES)/tests/cases build/12slot/generated/tests/
	python3 build/12slot/generated/model/gen_cases.py > /dev/null
	diff -r $(SLOT12_SOURCES)/tests/cases build/12slot/generated/tests/cases

# ---------------------------------------------------------------------------
# Proofs on the patched copy
# The decoder's flag and clear bound and its bank bit, and the accumulator
# bound, as in the released checks, with the derivative's RTL and harnesses.
SLOT12_FORMAL := $(BUILD)/checks/formal
SLOT12_DECODER := $(SLOT12_SOURCES)/rtl/ssc_packet_decoder.sv

.PHONY: slot12-formal slot12-decoder-formal slot12-bank-formal slot12-accumulator-formal slot12-checks
slot12-formal: slot12-decoder-formal slot12-bank-formal slot12-accumulator-formal

slot12-decoder-formal: $(SLOT12_SOURCES)/applied
	$(call decoder_bound_proof,$(SLOT12_SOURCES),$(SLOT12_DECODER),$(SLOT12_FORMAL))

# The bank proof takes about 15 minutes on the twelve-slot decoder, against
# half a minute on the released one, so it runs in make signoff only.
slot12-bank-formal: $(SLOT12_SOURCES)/applied
	mkdir -p $(SLOT12_FORMAL)
	sed -e 's|^rtl/|$(SLOT12_SOURCES)/rtl/|' -e 's|^formal/|$(SLOT12_SOURCES)/formal/|' \
	  -e 's|build/formal/error_mask_bank/|$(SLOT12_FORMAL)/bank/|' formal/error_mask_bank.sby > $(SLOT12_FORMAL)/bank.sby
	grep -q '^$(SLOT12_DECODER)$$' $(SLOT12_FORMAL)/bank.sby
	$(MAKE) --no-print-directory bank-formal BANK_FORMAL=$(SLOT12_FORMAL)/bank BANK_FORMAL_DECODER=$(SLOT12_DECODER) \
	  BANK_FORMAL_SBY=$(SLOT12_FORMAL)/bank.sby

slot12-accumulator-formal: $(SLOT12_SOURCES)/applied
	mkdir -p $(SLOT12_FORMAL)
	sed -e 's|^rtl/|$(SLOT12_SOURCES)/rtl/|' -e 's|^formal/|$(SLOT12_SOURCES)/formal/|' -e 's|512x64|1024x64|g' \
	  -e 's|ssc_tile\.sv|ssc_tile_12slot.sv|g' formal/accumulator_bound.sby > $(SLOT12_FORMAL)/accumulator_bound.sby
	grep -q '^$(SLOT12_SOURCES)/formal/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv$$' $(SLOT12_FORMAL)/accumulator_bound.sby
	sby -f -d $(SLOT12_FORMAL)/accumulator_bound $(SLOT12_FORMAL)/accumulator_bound.sby

slot12-checks: slot12-model slot12-cases slot12-formal

# The patched proof must refuse a twelve-slot decoder that still takes
# refill slots 6 to 11 as out of range
.PHONY: test-slot12-decoder-formal
test-slot12-decoder-formal: $(SLOT12_SOURCES)/applied
	mkdir -p $(SLOT12_FORMAL)/six_slot_range
	sed "s/(header_slot > 4'd11)/(header_slot > 4'd5)/" $(SLOT12_DECODER) > $(SLOT12_FORMAL)/six_slot_range/ssc_packet_decoder.sv
	! cmp -s $(SLOT12_DECODER) $(SLOT12_FORMAL)/six_slot_range/ssc_packet_decoder.sv
	sed -e 's|^rtl/ssc_packet_decoder.sv|$(SLOT12_FORMAL)/six_slot_range/ssc_packet_decoder.sv|' -e 's|^rtl/|$(SLOT12_SOURCES)/rtl/|' \
	  -e 's|^formal/|$(SLOT12_SOURCES)/formal/|' formal/decoder_bound.sby > $(SLOT12_FORMAL)/six_slot_range.sby
	if sby -f -d $(SLOT12_FORMAL)/six_slot_range/run $(SLOT12_FORMAL)/six_slot_range.sby \
	    > $(SLOT12_FORMAL)/six_slot_range/run.log 2>&1; then \
	  echo "the decoder proof passed a decoder with the six-slot range"; exit 1; fi
	grep -E "DONE \(FAIL" $(SLOT12_FORMAL)/six_slot_range/run.log

# ---------------------------------------------------------------------------
# Tile against copies with one change
# The tile runs beside a copy that loses the reset of reduce_last or of
# window_end, or whose datapath gate passes edges beyond its enable, with the
# reset and start that the top gives it. k-induction proves their outputs
# equal in every cycle from reset. The harness, the copy script and the task
# file are those of the released tile (formal/formal.mk), here with the
# 12-slot tile, a 16-bit slot map and the 1024x64 macro, whose model is the
# released macro's model with the wider address.
SLOT12_VARIANT := $(SLOT12_FORMAL)/tile_variant
SLOT12_VARIANT_SBY = sed -e 's|^rtl/|$(SLOT12_SOURCES)/rtl/|' -e 's|^tb/|$(SLOT12_SOURCES)/tb/|' \
  -e 's|^formal/RM_IHPSG13_1P_512x64_c2_bm_bist.sv|$(SLOT12_VARIANT)/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv|' \
  -e 's|512x64|1024x64|g' -e 's|ssc_tile\.sv|ssc_tile_12slot.sv|g' -e 's|-D TILE=ssc_tile |-D TILE=ssc_tile_12slot |' \
  -e 's|-D SLOT_MAP_BITS=12 |-D SLOT_MAP_BITS=16 |' -e 's|build/formal/tile_variant/|$(SLOT12_VARIANT)/|' formal/tile_variant.sby

# Arguments: tasks and the task file to write
define slot12_variants
	mkdir -p $(SLOT12_VARIANT) $(dir $(2))
	sed -e 's/RM_IHPSG13_1P_512x64_c2_bm_bist/RM_IHPSG13_1P_1024x64_c2_bm_bist/' -e 's/\[8:0\]/[9:0]/g' \
	  formal/RM_IHPSG13_1P_512x64_c2_bm_bist.sv > $(SLOT12_VARIANT)/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
	test $$(grep -c '\[9:0\]' $(SLOT12_VARIANT)/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv) = $$(grep -c '\[8:0\]' formal/RM_IHPSG13_1P_512x64_c2_bm_bist.sv)
	grep -q '^module RM_IHPSG13_1P_1024x64_c2_bm_bist (' $(SLOT12_VARIANT)/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
	for task in $(1); do \
	  formal/tile_variant.sh $$task $(SLOT12_SOURCES)/rtl/ssc_feeder.sv \
	    $(SLOT12_SOURCES)/rtl/ssc_tile_12slot.sv $(SLOT12_VARIANT)/variant/$$task || exit 1; \
	done
	$(SLOT12_VARIANT_SBY) > $(2)
	grep -q '^$(SLOT12_SOURCES)/rtl/ssc_tile_12slot.sv$$' $(2)
	grep -q '^$(SLOT12_VARIANT)/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv$$' $(2)
	test $$(grep -c ' -D TILE=ssc_tile_12slot -D SLOT_MAP_BITS=16 .* RM_IHPSG13_1P_1024x64_c2_bm_bist.sv .* ssc_tile_12slot.sv ' $(2)) = 2
	! grep -q '512x64\|build/formal/' $(2)
endef

.PHONY: slot12-variant-formal test-slot12-variant-formal
slot12-formal: slot12-variant-formal

slot12-variant-formal: $(SLOT12_SOURCES)/applied
	$(call slot12_variants,reduce_last window_end gate_open,$(SLOT12_VARIANT)/tile_variant.sby)
	status=0; \
	for task in reduce_last window_end gate_open; do \
	  sby -f -d $(SLOT12_VARIANT)/$$task $(SLOT12_VARIANT)/tile_variant.sby $$task || status=1; \
	done; \
	exit $$status

# Each bad copy must give a counterexample from reset: a tag that keeps its
# value through a reset, and a gate that may also drop edges
test-slot12-variant-formal: $(SLOT12_SOURCES)/applied
	$(call slot12_variants,reduce_last_kept window_end_kept gate_dropped,$(SLOT12_VARIANT)/bad/tile_variant.sby)
	sed -i -e 's/^mode prove/mode bmc/' -e 's/^depth .*/depth 20/' $(SLOT12_VARIANT)/bad/tile_variant.sby
	for task in reduce_last_kept window_end_kept gate_dropped; do \
	  if sby -f -d $(SLOT12_VARIANT)/bad/$$task $(SLOT12_VARIANT)/bad/tile_variant.sby $$task \
	      > $(SLOT12_VARIANT)/bad/$$task.log 2>&1; then \
	    echo "the variant proof passed a bad copy ($$task)"; exit 1; fi; \
	  grep -E "DONE \(FAIL" $(SLOT12_VARIANT)/bad/$$task.log || exit 1; \
	done
