# Pin table of the top for the integration notes

PIN_TABLE ?= doc/pins.rst
PIN_TABLE_DEF ?= $(SHIP_TOP)/final/$(TOP_MODULE).def
PIN_TABLE_CLOCKS ?= clk fabric_clk
PIN_TABLE_CHECKS ?= $(BUILD)/$(CHECKS_NAME)/pin_table

# The DEF is read as it stands and is no prerequisite, so that these targets
# never start the layout flow. make signoff runs the check after the top's
# sign-off, which builds the final layout.

# $(call compare_pin_table,def,folder) writes the table of the DEF into the
# folder and fails where it differs from the committed one.
PIN_TABLE_TITLE ?= Bellingham-SSC top pins
export PIN_TABLE_TITLE
compare_pin_table = mkdir -p $(2); \
  tclsh flow/pin_table.tcl $(1) $(2)/pins.rst $(PIN_TABLE_CLOCKS); \
  if ! diff -u $(PIN_TABLE) $(2)/pins.rst; then \
    echo "$(PIN_TABLE) differs from $(1): run make pin-table"; exit 1; fi; \
  echo "$(PIN_TABLE) matches $(1)"

.PHONY: pin-table check-pin-table test-pin-table
own-checks: check-pin-table

pin-table:
	tclsh flow/pin_table.tcl $(PIN_TABLE_DEF) $(PIN_TABLE) $(PIN_TABLE_CLOCKS)

check-pin-table:
	$(call compare_pin_table,$(PIN_TABLE_DEF),$(PIN_TABLE_CHECKS))

# Bad inputs
# clk moved 0.48 um east must fail the check on the clk row, and a pin
# statement that the script does not know must stop it. The good layout
# goes first, so that a stale table is not taken for the test's failure.
PIN_TABLE_TESTS = $(PIN_TABLE_CHECKS)/tests

test-pin-table:
	mkdir -p $(PIN_TABLE_TESTS)
	( $(call compare_pin_table,$(PIN_TABLE_DEF),$(PIN_TABLE_TESTS)/good) ) > $(PIN_TABLE_TESTS)/good.log 2>&1 || \
	  { echo "the good layout fails the check already (log in $(PIN_TABLE_TESTS)/good.log)"; exit 1; }

	awk '/^PINS / {pins = 1} /^END PINS/ {pins = 0} \
	  pins && $$1 == "-" {moved = ($$2 == "clk")} \
	  moved && ($$2 == "PLACED" || $$2 == "FIXED") {$$4 += 480; moved = 0} {print}' \
	  $(PIN_TABLE_DEF) > $(PIN_TABLE_TESTS)/moved_clk.def
	if ( $(call compare_pin_table,$(PIN_TABLE_TESTS)/moved_clk.def,$(PIN_TABLE_TESTS)/moved_clk) ) \
	  > $(PIN_TABLE_TESTS)/moved_clk.log 2>&1; then \
	  echo "check-pin-table passed with clk moved"; exit 1; fi
	grep '^+clk .* x 2.40' $(PIN_TABLE_TESTS)/moved_clk.log || \
	  { echo "check-pin-table failed with clk moved, but not on the clk row"; exit 1; }
	echo "check-pin-table failed with clk moved, as it must"

	awk '{print} /^    - clk / {print "      + SHAPE ABUTMENT"}' \
	  $(PIN_TABLE_DEF) > $(PIN_TABLE_TESTS)/unknown.def
	if tclsh flow/pin_table.tcl $(PIN_TABLE_TESTS)/unknown.def $(PIN_TABLE_TESTS)/unknown.rst \
	  > $(PIN_TABLE_TESTS)/unknown.log 2>&1; then \
	  echo "the pin table was written from a pin statement it cannot read"; exit 1; fi
	grep "SHAPE' is not read" $(PIN_TABLE_TESTS)/unknown.log || \
	  { echo "the pin table stopped on the unknown statement, but for another reason"; exit 1; }
	echo "the pin table stopped on a pin statement it cannot read, as it must"
