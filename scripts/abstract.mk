# ABSTRACT VIEW
# Included after flow/flow.mk, which gives VIEWS_RESULTS, VIEWS_OUT, VIEWS_LOGS,
# OPENROAD, FLOW_TESTS and expect_failure.
ABSTRACT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ABSTRACT_CASES = tests/cases/abstract

# CHECK LIMITS
# The top's M7 tracks are read from the floorplan settings, the M7 rules and
# the pin layer spacing from the technology LEF. A value that cannot be read
# leaves the check an argument short, and it fails.
floorplan_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/floorplan.mk)
tech_rule = $(shell awk '$$1 == "LAYER" { layer = $$2 } layer == "$(1)" && $$1 == "$(2)" { print $$2; exit }' \
  $(ABSTRACT_TECH_LEF) 2> /dev/null)

# The writer cuts the obstruction back around a pin by the spacing of the
# pin's layer, so the check allows the widest of the pin layers.
ABSTRACT_CUT_BACK = $(shell printf '%s\n' $(foreach layer,M4 M5 M6,$(call tech_rule,$(layer),SPACING)) | sort -g | tail -1)
ABSTRACT_LIMITS = $(call floorplan_setting,ACL_TOP_M7_TRACK_ORIGIN) $(call floorplan_setting,ACL_TOP_M7_TRACK_PITCH) \
  $(call tech_rule,M7,WIDTH) $(call tech_rule,M7,SPACING) $(ABSTRACT_CUT_BACK)
ABSTRACT_CHECK = tclsh scripts/check_abstract.tcl
abstract_case = $(ABSTRACT_CHECK) $(ABSTRACT_CASES)/$(1).lef $(ABSTRACT_CASES)/pin_order.cfg $(ABSTRACT_LIMITS)

.PHONY: check-abstract check-abstract-bad

check-abstract:
	$(ABSTRACT_CHECK) $(VIEWS_OUT)/mandyas_acl.lef flow/pin_order.cfg $(ABSTRACT_LIMITS)

# BAD INPUTS
# The good case must pass first, so that each bad case fails on its own fault.
# There is no absent.lef, so the last case is a file that cannot be read.
check-abstract-bad:
	@mkdir -p $(FLOW_TESTS)
	@$(call abstract_case,good) > $(FLOW_TESTS)/check-abstract-good.log 2>&1 \
	  || { echo "check-abstract-bad: the good case failed, see $(FLOW_TESTS)/check-abstract-good.log"; exit 1; }
	$(call expect_failure,check-abstract-track,$(call abstract_case,bad_track_blocked),\
	  "top M7 track at x 0.592 um is blocked by the obstruction")
	$(call expect_failure,check-abstract-hole,$(call abstract_case,bad_m3_hole),\
	  "M3 is not obstructed from (0.800 0.400) to (1.000 0.500)")
	$(call expect_failure,check-abstract-side,$(call abstract_case,bad_wrong_side),\
	  "b is not on the south edge")
	$(call expect_failure,check-abstract-layer,$(call abstract_case,bad_wrong_layer),\
	  "a.0. is on M5. not on M4 or M6")
	$(call expect_failure,check-abstract-missing,$(call abstract_case,bad_missing_pin),\
	  "r of the pin order is missing from the LEF")
	$(call expect_failure,check-abstract-span,$(call abstract_case,bad_outside_span),\
	  "b at 1.600 um is outside its span 0.50 to 1.50 um")
	$(call expect_failure,check-abstract-covered,$(call abstract_case,bad_pin_covered),\
	  "pin a.0. is covered by an obstruction on M4" "pin r is covered by an obstruction on M4")
	$(call expect_failure,check-abstract-unparsed,$(call abstract_case,bad_unparsed),\
	  "line 75: POLYGON is not read by this check")
	$(call expect_failure,check-abstract-unreadable,$(call abstract_case,absent),\
	  "cannot read $(ABSTRACT_CASES)/absent.lef")
