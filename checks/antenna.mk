# Antenna ratios of the shipped top's GDS, tiles included

ANTENNA_CHECKS ?= $(BUILD)/$(CHECKS_NAME)/antenna
ANTENNA_TESTS ?= $(ANTENNA_CHECKS)/tests
ANTENNA_GDS ?= $(SHIP_TOP)/final/$(TOP_MODULE).gds
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CELLS_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_THREADS := 2
ANTENNA_TIMEOUT := 3h
# Largest cumulative metal to gate area ratio, the kit's Ant.b
ANTENNA_LIMIT := 200

.PHONY: strict-antenna test-strict-antenna

# Strict copy of the kit's deck
# The kit's deck lets a net that holds any diffusion, a driver's drain
# included, carry the protected ratio of Ant.e, even where only a higher
# metal joins the diffusion. The copy counts each layer's area unless a
# diffusion is already joined at that layer, and holds every net to Ant.b.
# Each substitution must have matched exactly once, so that a changed kit
# deck stops here and never runs with the stock rules.
$(ANTENNA_CHECKS)/strict.drc: $(ANTENNA_DECKS)/antenna.drc checks/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	for fragment in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(ANTENNA_DECKS)'"; do \
	  count=$$(grep -cF -- "$$fragment" $@.new || true); \
	  if [ "$$count" != 1 ]; then echo "strict antenna deck: '$$fragment' found $$count times in $@.new, not once"; exit 1; fi; \
	done
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call strict_antenna,GDS,top cell,report) runs the strict deck on two threads.
# The deck takes a relative report path from the GDS's folder, so both paths
# are given in full.
strict_antenna = rm -f $(3); \
  timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_CHECKS)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
    -rd report=$(abspath $(3)) -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 || { tail -n 3 $(3).log; exit 1; }; \
  test -s $(3)

# The flow merges the tile's own GDS, which holds its SRAM, into the tile
# cell of the top's GDS. With the placed tile's views that cell stays empty,
# so the check refuses a GDS whose tile or SRAM cell is empty.
$(ANTENNA_CHECKS)/$(TOP_MODULE).lyrdb: $(ANTENNA_GDS) $(ANTENNA_CHECKS)/strict.drc
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); empty = [name for name in sys.argv[2:] if layout.cell(name) is None or layout.cell(name).is_empty()]; sys.exit("%s: no layout in cell %s" % (sys.argv[1], " ".join(empty)) if empty else 0)' \
	  $< $(TILE_MODULE) $(SRAM)
	$(call strict_antenna,$<,$(TOP_MODULE),$@)

strict-antenna: $(ANTENNA_CHECKS)/$(TOP_MODULE).lyrdb
	python3 checks/antenna_report.py $< --top $(TOP_MODULE) --limit $(ANTENNA_LIMIT) | tee $(ANTENNA_CHECKS)/summary.txt

# Bad inputs
# A 500 um Metal2 wire on an inverter's input, whose driver is joined only
# on Metal3, must fail the strict check on Ant.b_Metal2 and pass the kit's
# own deck. A truncated report must be refused.
test-strict-antenna: $(ANTENNA_CHECKS)/strict.drc
	rm -rf $(ANTENNA_TESTS)
	mkdir -p $(ANTENNA_TESTS)
	$(PYTHON_EXE) checks/antenna_bad.py $(ANTENNA_CELLS_GDS) $(ANTENNA_TESTS)/antenna_bad.gds
	$(call strict_antenna,$(ANTENNA_TESTS)/antenna_bad.gds,antenna_bad,$(ANTENNA_TESTS)/strict.lyrdb)
	if python3 checks/antenna_report.py $(ANTENNA_TESTS)/strict.lyrdb --top antenna_bad --limit $(ANTENNA_LIMIT) \
	    > $(ANTENNA_TESTS)/strict.txt 2>&1; then \
	  echo "the strict antenna check passed a wire whose driver only Metal3 joins"; exit 1; fi
	grep -E '^FAIL Ant\.b_Metal2 ' $(ANTENNA_TESTS)/strict.txt
	tail -n 1 $(ANTENNA_TESTS)/strict.txt
	rm -f $(ANTENNA_TESTS)/stock.lyrdb
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECKS)/antenna.drc -rd input=$(abspath $(ANTENNA_TESTS)/antenna_bad.gds) \
	  -rd topcell=antenna_bad -rd report=$(abspath $(ANTENNA_TESTS)/stock.lyrdb) -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_TESTS)/stock.log 2>&1
	python3 checks/antenna_report.py $(ANTENNA_TESTS)/stock.lyrdb --top antenna_bad --limit $(ANTENNA_LIMIT) | tail -n 1
	head -c $$(( $$(stat -c %s $(ANTENNA_TESTS)/strict.lyrdb) / 2 )) $(ANTENNA_TESTS)/strict.lyrdb > $(ANTENNA_TESTS)/truncated.lyrdb
	if python3 checks/antenna_report.py $(ANTENNA_TESTS)/truncated.lyrdb --top antenna_bad --limit $(ANTENNA_LIMIT) \
	    > $(ANTENNA_TESTS)/truncated.txt 2>&1; then \
	  echo "the strict antenna check passed a truncated report"; exit 1; fi
	tail -n 1 $(ANTENNA_TESTS)/truncated.txt
