# Map re-send ECO of the top (release 1.4)
# The released RTL, model, testbench, cases and proof harnesses stay as they
# are. The patches in eco/map_resend/ are applied to a copy under
# build/map_resend, where the model, its case generator, the testbench, the
# decoder proofs and the ECO's synthesis run.

ECO_SOURCES := build/map_resend
# The mask comparison reads GDS through KLayout's Python module, which the
# flow's environment names in PYTHON_EXE; without it, the python3 on PATH.
PYTHON_EXE ?= python3
ECO_PATCHES := $(sort $(wildcard eco/map_resend/*.patch))
ECO_RELEASED := $(sort $(wildcard rtl/*.sv model/*.py model/*.rst tb/*.sv tb/pending tb/bound/*.sv tb/cells/*.v tests/cases/* formal/*.sv))

.PHONY: eco-sources eco-cases eco-model
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/stamps/sources: FORCE
	$(call stamp,$(ECO_RELEASED) $(ECO_PATCHES))

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/stamps/sources
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/model $(ECO_SOURCES)/tb $(ECO_SOURCES)/tests $(ECO_SOURCES)/formal
	mkdir -p $(ECO_SOURCES)/tests $(ECO_SOURCES)/formal
	cp -r rtl model tb $(ECO_SOURCES)/
	cp formal/*.sv $(ECO_SOURCES)/formal/
	cp -r tests/cases $(ECO_SOURCES)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# The patched model's own tests, and its generator must rewrite the patched
# case scripts exactly
eco-model: $(ECO_SOURCES)/applied
	cd $(ECO_SOURCES) && python3 model/test_model.py

eco-cases: $(ECO_SOURCES)/applied
	rm -rf $(ECO_SOURCES)_generated
	mkdir -p $(ECO_SOURCES)_generated/tests
	cp -r $(ECO_SOURCES)/model $(ECO_SOURCES)_generated/
	cp -r $(ECO_SOURCES)/tests/cases $(ECO_SOURCES)_generated/tests/
	python3 $(ECO_SOURCES)_generated/model/gen_cases.py > /dev/null
	diff -r $(ECO_SOURCES)/tests/cases $(ECO_SOURCES)_generated/tests/cases

# ---------------------------------------------------------------------------
# Synthesis of the patched top
# The released script and settings on the patched copy of the RTL, with the
# grade's tile views. Its netlist is the reference of the ECO's equivalence
# check.

ECO_TOP := $(BUILD)/ssc_top_map_resend
ECO_TOP_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_TILE_VIEWS := $(TILE)/abstract
ECO_LIBS := $(SLOW_LIBS) $(ECO_TILE_VIEWS)/ssc_tile_slow.lib

$(ECO_TOP)/%: private NUM_CORES := $(TOP_CORES)

.PHONY: synth-eco patch-eco eco-top final-eco
synth-eco: $(ECO_TOP)/synth/ssc_top.v
patch-eco: $(ECO_TOP)/patch.tcl
eco-top: $(ECO_RESULTS)/5_route.odb
final-eco: $(ECO_TOP)/final/ssc_top.def

$(ECO_TOP_RTL): $(ECO_SOURCES)/applied ;

$(ECO_TOP)/stamps/synth: $(ECO_SOURCES)/applied $(ECO_TILE_VIEWS)/ssc_tile.lef FORCE
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC) $(ECO_LIBS) tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

$(ECO_TOP)/synth/ssc_top.v: $(ECO_TOP)/stamps/synth
	mkdir -p $(@D)
	SYNTH_TOP=ssc_top SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=constraints/ssc_top_func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_LIBS="$(ECO_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  NUM_CORES=$(NUM_CORES) FLOW_SCAN_FREE=1 $(synthesize) > $(@D)/synth.log 2>&1
	cat $(@D)/results.rpt

# Registers whose next state changed, by proving the base and the patched
# synthesis equal register by register
$(ECO_TOP)/changed.txt: $(ECO_TOP)/synth/ssc_top.v $(TOP)/synth/ssc_top.v tools/changed_registers.tcl
	$(call changed_registers,$(ECO_TOP)/changed,$@,$(TOP)/synth/ssc_top.v,$<,ssc_top,clk fabric_clk,$(ECO_LIBS))
	cat $@

# The patch on spare types alone
# Every cell of the slow library but the spare types of the flow's mix is
# barred. The patch has no clock, so its paths are held to a delay that
# leaves room for the wires to the spares.
SPARE_TYPES = $(shell sed -n '/^export SPARE_MIX/,/[^\\]$$/p' $(TOP_CONFIG) | grep -o 'sg13g2_[a-z0-9_]*')
ECO_BARRED = $(filter-out $(SPARE_TYPES),$(shell grep -o 'cell *. *.\?sg13g2_[a-z0-9_]*' $(word 1,$(SLOW_LIBS)) | grep -o 'sg13g2_[a-z0-9_]*' | sort -u))

$(ECO_TOP)/patch/ssc_map_resend_patch.v: eco/map_resend/patch.sv eco/map_resend/patch.sdc $(TOP_CONFIG) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=ssc_map_resend_patch SYNTH_RTL=eco/map_resend/patch.sv SYNTH_SDC=eco/map_resend/patch.sdc \
	  SYNTH_OUT=$(@D) SYNTH_LIBS="$(word 1,$(SLOW_LIBS))" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(ECO_BARRED)" \
	  NUM_CORES=2 $(synthesize) > $(@D)/synth.log 2>&1
	cat $(@D)/cells.rpt

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch/ssc_map_resend_patch.v $(ECO_TOP)/changed.txt eco/patch_cells.py
	python3 eco/patch_cells.py $< --changed $(ECO_TOP)/changed.txt --prefix u_packet_decoder \
	  --spares $(SPARE_TYPES) --out $@ | tee $(ECO_TOP)/patch.txt

# ---------------------------------------------------------------------------
# Metal-only ECO on the routed base top of the grade

ECO_RESULTS = $(ECO_TOP)/results/ihp-sg13g2/ssc_top/base
ECO_REPORTS = $(ECO_TOP)/reports/ihp-sg13g2/ssc_top/base
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(ECO_TOP)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP)/synth/ssc_top.v) TILE_ABSTRACT=$(abspath $(ECO_TILE_VIEWS)) \
  TILE_GDS=$(abspath $(TILE)/final/ssc_tile.gds) $(FLOW_TOOLS)

$(ECO_TOP)/stamps/eco: $(ECO_TOP)/patch.tcl $(TOP)/final/ssc_top.def FORCE
	$(call stamp,$< $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_CONFIG) eco/metal_eco.tcl eco/eco.mk)

$(ECO_RESULTS)/5_route.odb: $(ECO_TOP)/stamps/eco
	rm -f $@
	$(ECO_FLOW) ECO_SOURCE=$(abspath $(TOP_ECO_RESULTS)) ECO_PATCH=$(abspath $(ECO_TOP)/patch.tcl) \
	  ECO_PREFIX=map_resend_ ECO_MAX_FANOUT=8 ECO_BUFFER=sg13g2_buf_2 ECO_DIODE=sg13g2_antennanp \
	  RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=5_eco run
	test -f $@
	cat $(ECO_REPORTS)/5_eco.rpt

$(ECO_TOP)/final/ssc_top.def: $(ECO_RESULTS)/5_route.odb $(TILE)/final/ssc_tile.def flow/def_paths.py
	$(ECO_FLOW) do-final do-gds
	mkdir -p $(@D)
	python3 flow/def_paths.py $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(@D)/ssc_top.v
	cp $(ECO_RESULTS)/6_final.spef $(@D)/ssc_top.spef
	cp $(ECO_RESULTS)/6_final.gds $(@D)/ssc_top.gds

# ---------------------------------------------------------------------------
# The checked top
# Release 1.4 ships the ECO's top, so the hand-off views, the own checks and
# the pictures take it by default. CHECKED_TOP=base selects the grade's base
# top, whose checks and views go to folders of their own, and with
# TOP_LAYOUT=row the row derivative is checked (CHECKED_TOP=row), and with
# SLOTS=12 the 12-slot derivative (CHECKED_TOP=12slot). The ECO's checks
# also run the bound and power gate checkers on the patched RTL and cases.

CHECKED_TOP ?= $(if $(filter row,$(TOP_LAYOUT)),row,$(if $(filter 12,$(SLOTS)),12slot,map_resend))
ifeq ($(filter $(CHECKED_TOP),map_resend base row 12slot),)
$(error CHECKED_TOP is map_resend, base, row or 12slot, not $(CHECKED_TOP))
endif

# The shipped ECO top is the map re-send's; every other checked top is the
# top flow's own layout after its ECO stage.
ifeq ($(CHECKED_TOP),map_resend)
SHIP_TOP = $(ECO_TOP)
SHIP_RESULTS = $(ECO_RESULTS)
SHIP_FLOW = $(ECO_FLOW)
SHIP_SIGNOFF := signoff-eco
own-checks: eco-checks
else
SHIP_TOP = $(TOP)
SHIP_RESULTS = $(TOP_ECO_RESULTS)
SHIP_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco
SHIP_SIGNOFF := signoff-top
endif

# The map re-send top and the row derivative run the map re-send copy's RTL,
# testbench and cases.
ifneq ($(filter map_resend row,$(CHECKED_TOP)),)
CHECK_RTL := $(sort $(TILE_RTL) $(ECO_TOP_RTL))
BOUND_TB := $(ECO_SOURCES)/tb/ssc_top_tb.sv
BOUND_CASES_DIR := $(ECO_SOURCES)/tests/cases
endif

ifeq ($(CHECKED_TOP),map_resend)
SHIP_NAME := ssc_top_map_resend
HANDOFF_NAME := handoff
CHECKS_NAME := checks
else ifeq ($(CHECKED_TOP),base)
SHIP_NAME := ssc_top
HANDOFF_NAME := handoff_base
CHECKS_NAME := checks_base
else ifeq ($(CHECKED_TOP),row)
ifneq ($(TOP_LAYOUT),row)
$(error CHECKED_TOP=row checks the row derivative and needs TOP_LAYOUT=row)
endif
SHIP_NAME := ssc_top_row
HANDOFF_NAME := handoff_row
CHECKS_NAME := checks_row
PIN_TABLE := doc/pins_row.rst
PIN_TABLE_TITLE := Bellingham-SSC row derivative pins
LAYOUT_OUTLINE := height 740
LAYOUT_SCAN_SIDE := north
RELEASED_VIEW_LEVELS := ssc_tile ssc_top:ssc_top_row_1_5
else
ifneq ($(SLOTS),12)
$(error CHECKED_TOP=12slot checks the 12-slot derivative and needs SLOTS=12)
endif
SHIP_NAME := ssc_top_12slot
HANDOFF_NAME := handoff
CHECKS_NAME := checks
CHECK_RTL := $(sort $(TILE_RTL) $(TOP_SYNTH_RTL))
BOUND_TB := $(SLOT12_SOURCES)/tb/ssc_top_tb.sv
BOUND_CASES_DIR := $(SLOT12_SOURCES)/tests/cases
# bad_codes, errors, error_mask and map_resend take slot codes 6 and 7 as out
# of range and set bits that name slots in the derivative, so their release
# 1.4 expectations do not hold for it. The slots12_ cases are their
# derivative forms, and every other case runs.
BOUND_CASES := workload power_up latency_refill crossing fabric_reset compute_reset wrong_length both_resets stalls \
  slots12_workload slots12_crossing slots12_last_word slots12_codes slots12_in_use slots12_resets \
  slots12_errors slots12_error_mask slots12_map_resend
BOUND_CHECKERS := $(addprefix $(SLOT12_SOURCES)/tb/bound/,ssc_state_checker.sv ssc_gate_checker.sv ssc_power_gate_checker.sv)
BOUND_BINDS := $(addprefix $(SLOT12_SOURCES)/tb/bound/,ssc_binds.sv ssc_power_binds.sv)
PIN_TABLE := doc/pins_12slot.rst
PIN_TABLE_TITLE := Bellingham-SSC 12-slot derivative pins
RELEASED_VIEW_LEVELS :=
own-checks: slot12-checks
endif

$(ECO_SOURCES)/tb/ssc_top_tb.sv $(ECO_SOURCES)/tests/cases: $(ECO_SOURCES)/applied ;

# ---------------------------------------------------------------------------
# Sign-off of the ECO's top, after the tile's
SIGNOFF_ECO_GRADE := $(if $(filter 135,$(GRADE)),$(SIGNOFF_GRADE) -D eco_design=eco/map_resend/design-135.json)

.PHONY: signoff-eco
signoff-eco: final-tile
	$(MAKE) --no-print-directory final-eco TILE_VIEWS=final
	$(MAKE) --no-print-directory check-bumps TILE_VIEWS=final BUMPS_DEF=$(ECO_TOP)/final/ssc_top.def
	signoff run signoff/ssc_top_map_resend.toml $(SIGNOFF_ECO_GRADE) $(SIGNOFF_ARGS)

# ---------------------------------------------------------------------------
# Checks of the ECO beyond the common ones
# The patched model and its cases, the decoder proofs on the patched
# decoder, and the masks that the ECO changed, from the GDS files of the
# base and the ECO's top.
ECO_CHECKS := $(BUILD)/checks/map_resend
ECO_DECODER := $(ECO_SOURCES)/rtl/ssc_packet_decoder.sv

.PHONY: eco-checks eco-formal eco-masks
eco-checks: eco-model eco-cases eco-formal test-eco-formal eco-masks test-eco-checks

# $(call decoder_bound_proof,COPY,DECODER,FOLDER) runs the decoder's flag and
# clear bound proof on a patched copy of the sources, with DECODER in place
# of the copy's decoder, in FOLDER.
define decoder_bound_proof
	mkdir -p $(3)
	sed -e 's|^rtl/ssc_packet_decoder.sv|$(2)|' -e 's|^rtl/|$(1)/rtl/|' -e 's|^formal/|$(1)/formal/|' \
	  formal/decoder_bound.sby > $(3)/decoder_bound.sby
	grep -q '^$(2)$$' $(3)/decoder_bound.sby
	grep -q '^$(1)/formal/decoder_bound.sv$$' $(3)/decoder_bound.sby
	sby -f -d $(3)/decoder_bound $(3)/decoder_bound.sby
endef

eco-formal: $(ECO_SOURCES)/applied
	$(call decoder_bound_proof,$(ECO_SOURCES),$(ECO_DECODER),$(ECO_CHECKS))
	sed -e 's|^rtl/ssc_packet_decoder.sv|$(ECO_DECODER)|' -e 's|build/formal/error_mask_bank/|$(ECO_CHECKS)/bank/|' \
	  formal/error_mask_bank.sby > $(ECO_CHECKS)/bank.sby
	grep -q '^$(ECO_DECODER)$$' $(ECO_CHECKS)/bank.sby
	$(MAKE) --no-print-directory bank-formal BANK_FORMAL=$(ECO_CHECKS)/bank BANK_FORMAL_DECODER=$(ECO_DECODER) \
	  BANK_FORMAL_SBY=$(ECO_CHECKS)/bank.sby

eco-masks:
	$(MAKE) --no-print-directory final-top final-eco TILE_VIEWS=final
	mkdir -p $(ECO_CHECKS)
	$(PYTHON_EXE) eco/gds_layers.py $(TOP)/final/ssc_top.gds $(ECO_TOP)/final/ssc_top.gds --out $(ECO_CHECKS)/masks.txt

# The patched proof must refuse the released decoder, which raises flag 2
# for a re-send into the bank in use. No reachable state from reset has a
# valid map within the base case's ten steps, so the refusal comes from the
# induction step, whose trace ends on the flag.
.PHONY: test-eco-formal
test-eco-formal: $(ECO_SOURCES)/applied
	mkdir -p $(ECO_CHECKS)/released_decoder
	sed -e 's|^formal/decoder_bound.sv|$(ECO_SOURCES)/formal/decoder_bound.sv|' \
	  formal/decoder_bound.sby > $(ECO_CHECKS)/released_decoder.sby
	if sby -f -d $(ECO_CHECKS)/released_decoder/run $(ECO_CHECKS)/released_decoder.sby \
	    > $(ECO_CHECKS)/released_decoder/run.log 2>&1; then \
	  echo "the patched decoder proof passed the released decoder"; exit 1; fi
	grep -E "DONE \((FAIL|UNKNOWN)" $(ECO_CHECKS)/released_decoder/run.log
	grep "failed assertion" $(ECO_CHECKS)/released_decoder/run.log

# Picture of the ECO's top: free spares in their own colour, the spares that
# the ECO wired up on top with their nets
.PHONY: pictures-eco
pictures-eco:
	$(MAKE) --no-print-directory final-eco TILE_VIEWS=final
	mkdir -p runs/pictures
	$(call picture,$(PICTURE_LEFS) $(ECO_TILE_VIEWS)/ssc_tile.lef,$(ECO_TOP)/final/ssc_top.def,runs/pictures/ssc_top_map_resend$(VARIANT).png,800,,,0,1,1)
	rm -f runs/pictures/*.log

# ---------------------------------------------------------------------------
# Bad inputs of the ECO's own steps
# Each must refuse: two equal netlists in the search for changed registers,
# a changed register that the patch does not drive, a patch cell of a type
# that is no spare, and two GDS files of different designs.
ECO_TESTS := $(ECO_TOP)/tests

.PHONY: test-eco-checks
test-eco-checks: $(ECO_TOP)/patch.tcl
	rm -rf $(ECO_TESTS)
	mkdir -p $(ECO_TESTS)
	if $(call changed_registers,$(ECO_TESTS)/equal,$(ECO_TESTS)/equal.txt,$(ECO_TOP)/synth/ssc_top.v,$(ECO_TOP)/synth/ssc_top.v,ssc_top,clk fabric_clk,$(ECO_LIBS)) \
	  > $(ECO_TESTS)/equal.log 2>&1; then echo "changed registers were found between equal netlists"; exit 1; fi
	grep "nothing changed" $(ECO_TESTS)/equal.log
	{ cat $(ECO_TOP)/changed.txt; echo "u_packet_decoder.stat_error[1]"; } > $(ECO_TESTS)/more_changed.txt
	if python3 eco/patch_cells.py $(ECO_TOP)/patch/ssc_map_resend_patch.v --changed $(ECO_TESTS)/more_changed.txt \
	    --prefix u_packet_decoder --spares $(SPARE_TYPES) --out $(ECO_TESTS)/more_changed.tcl > $(ECO_TESTS)/more_changed.log 2>&1; then \
	  echo "a patch that leaves a changed register alone passed"; exit 1; fi
	cat $(ECO_TESTS)/more_changed.log
	sed '0,/sg13g2_mux2_1 /s//sg13g2_mux2_2 /' $(ECO_TOP)/patch/ssc_map_resend_patch.v > $(ECO_TESTS)/other_type.v
	! cmp -s $(ECO_TOP)/patch/ssc_map_resend_patch.v $(ECO_TESTS)/other_type.v
	if python3 eco/patch_cells.py $(ECO_TESTS)/other_type.v --changed $(ECO_TOP)/changed.txt \
	    --prefix u_packet_decoder --spares $(SPARE_TYPES) --out $(ECO_TESTS)/other_type.tcl > $(ECO_TESTS)/other_type.log 2>&1; then \
	  echo "a patch cell of a type that is no spare passed"; exit 1; fi
	cat $(ECO_TESTS)/other_type.log
	if $(PYTHON_EXE) eco/gds_layers.py $(TOP)/final/ssc_top.gds $(TILE)/final/ssc_tile.gds > $(ECO_TESTS)/other_gds.log 2>&1; then \
	  echo "the mask comparison passed two different designs"; exit 1; fi
	tail -n 1 $(ECO_TESTS)/other_gds.log
