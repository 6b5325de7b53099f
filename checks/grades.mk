# Outline and pins of the 135 MHz grade held to release 1.0's

# The 135 MHz grade is a drop-in for the chip, so its abstracts of both
# levels must equal those of the 115 MHz grade in size and in every pin's
# name, direction, layer and shape. The check runs in the faster grade's
# make signoff.
GRADE_REFERENCE ?= build/$(HANDOFF_NAME)
GRADE_CHECKS ?= $(BUILD)/$(CHECKS_NAME)/grades

# The row derivative's abstracts are held to the released ones in both
# grades (check-released-views below), which makes this check redundant for
# it and spares its 115 MHz grade a rebuild in the faster grade's run.
.PHONY: check-grade-views test-grade-views
ifeq ($(GRADE)-$(CHECKED_TOP),135-row)
else ifeq ($(GRADE),135)
own-checks: check-grade-views
endif

# The 115 MHz grade's views are a prerequisite, built here when missing, so
# the grades can run in sequence in either order. Those views take their
# parasitics and netlists from the 115 MHz sign-off runs of the tile and the
# shipped top, so each of the two is signed off first when no run of its
# final layout is on hand.
check-grade-views:
	$(MAKE) --no-print-directory grade-reference GRADE=115
	$(MAKE) --no-print-directory handoff GRADE=115
	$(MAKE) --no-print-directory handoff
	failed=0; \
	for level in $(TILE_MODULE) $(TOP_MODULE); do \
	  tclsh checks/grade_lefs.tcl $(GRADE_REFERENCE)/$$level.lef $(HANDOFF)/$$level.lef || failed=1; \
	done; \
	exit $$failed

.PHONY: grade-reference
grade-reference:
	$(MAKE) --no-print-directory final-tile $(SHIP_FINAL) TILE_VIEWS=final
	if ! ( $(call signoff_layout,$(TILE_MODULE)$(VARIANT),$(TILE)/final/$(TILE_MODULE).def) ); then \
	  $(MAKE) --no-print-directory signoff-tile; fi
	if ! ( $(call signoff_layout,$(SHIP_NAME)$(VARIANT),$(SHIP_TOP)/final/$(TOP_MODULE).def) ); then \
	  $(MAKE) --no-print-directory $(SHIP_SIGNOFF) TILE_VIEWS=final; fi

# A pin moved by 20 um must be refused
test-grade-views:
	mkdir -p $(GRADE_CHECKS)
	tclsh checks/bad_views.tcl move_pin $(GRADE_REFERENCE)/$(TILE_MODULE).lef $(GRADE_CHECKS)/moved_pin.lef cfg_slot_map[0] 20
	if tclsh checks/grade_lefs.tcl $(GRADE_REFERENCE)/$(TILE_MODULE).lef $(GRADE_CHECKS)/moved_pin.lef \
	    > $(GRADE_CHECKS)/moved_pin.log; then \
	  echo "the abstract check passed a moved pin"; exit 1; fi
	grep "^FAIL" $(GRADE_CHECKS)/moved_pin.log

# Outline and pins of both levels held to release 1.2's
# Release 1.3 drops into the chip in place of release 1.2, so in each grade
# the abstracts of the tile and the top must equal release 1.2's, kept in
# checks/released/ (checks/pin_abstract.tcl wrote them from release 1.2's
# hand-off views).
# The row derivative has a top of its own outline, which is held to release
# 1.5's (eco/eco.mk). An entry LEVEL:REFERENCE names the reference file.
RELEASED_VIEWS := checks/released
RELEASED_VIEW_LEVELS ?= $(TILE_MODULE) $(TOP_MODULE)

.PHONY: check-released-views test-released-views
ifneq ($(RELEASED_VIEW_LEVELS),)
own-checks: check-released-views
endif

check-released-views:
	$(MAKE) --no-print-directory handoff
	failed=0; \
	for entry in $(RELEASED_VIEW_LEVELS); do \
	  level=$${entry%%:*}; reference=$${entry#*:}; \
	  if [ "$$reference" = "$$entry" ]; then reference=$${level}_1_2; fi; \
	  tclsh checks/grade_lefs.tcl $(RELEASED_VIEWS)/$$reference.lef $(HANDOFF)/$$level.lef || failed=1; \
	done; \
	exit $$failed

# A top pin moved by 20 um must be refused
test-released-views:
	mkdir -p $(GRADE_CHECKS)
	tclsh checks/bad_views.tcl move_pin $(RELEASED_VIEWS)/ssc_top_1_2.lef $(GRADE_CHECKS)/released_moved_pin.lef act_data[0] 20
	if tclsh checks/grade_lefs.tcl $(RELEASED_VIEWS)/ssc_top_1_2.lef $(GRADE_CHECKS)/released_moved_pin.lef \
	    > $(GRADE_CHECKS)/released_moved_pin.log; then \
	  echo "the released-abstract check passed a moved pin"; exit 1; fi
	grep "^FAIL" $(GRADE_CHECKS)/released_moved_pin.log
