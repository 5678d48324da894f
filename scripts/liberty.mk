# TIMING MODELS AGAINST THE ROUTED BLOCK
# Included after flow/flow.mk, which gives OPENROAD, FLOW_TESTS and
# expect_failure. Each corner is one OpenROAD session that times the routed
# block in VIEWS_RESULTS and then its model in VIEWS_OUT. The table of each
# corner goes to VIEWS_LOGS/compare_CORNER.txt, the whole log beside it.
VIEWS_RESULTS ?= build/flow/results/asap7/mandyas_acl/base
VIEWS_OUT ?= build/views
VIEWS_LOGS ?= build/views_logs
LIBERTY_CORNERS = ss tt ff
LIBERTY_CASES = tests/cases/liberty

# compare_liberty CORNER, MODEL, MIN LIBRARY, WORK FOLDER
compare_liberty = COMPARE_CORNER=$(1) COMPARE_RESULTS=$(VIEWS_RESULTS) COMPARE_MODEL=$(2) COMPARE_MODEL_MIN=$(3) \
  COMPARE_ABSTRACT=$(VIEWS_OUT)/mandyas_acl.lef COMPARE_WORK=$(4) \
  $(OPENROAD) -exit -no_init -no_splash -threads 2 scripts/compare_liberty.tcl

.PHONY: check-liberty check-liberty-bad

# A corner passes only on its own verdict line, so a crash or a missing
# table fails it. A failed corner does not stop the others.
check-liberty:
	@mkdir -p $(VIEWS_LOGS)
	@failed=""; \
	for corner in $(LIBERTY_CORNERS); do \
	  log=$(VIEWS_LOGS)/compare_$$corner.log; \
	  table=$(VIEWS_LOGS)/compare_$$corner.txt; \
	  $(call compare_liberty,$$corner,$(VIEWS_OUT)/mandyas_acl_$$corner.lib,$(VIEWS_OUT)/mandyas_acl_$${corner}_min.lib,$(VIEWS_LOGS)) > $$log 2>&1; \
	  sed -n '/^compare_liberty:/,$$p' $$log > $$table; \
	  if grep -q "^compare_liberty: $$corner: passed" $$table; then \
	    echo "check-liberty: $$corner passed, $$table"; \
	  else \
	    echo "check-liberty: $$corner failed, $$(tail -1 $$table), see $$table and $$log"; \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-liberty: failed:$$failed"; exit 1; fi; \
	echo "check-liberty: passed"

# BAD INPUT
# The typical model with 50 ps added to every clock to output value of
# res_valid. The check must find that port more than 10 ps later on the
# model than on the block, which the unedited model is not.
LIBERTY_BAD = $(VIEWS_LOGS)/bad
LIBERTY_BAD_FAULTS = "res_\* worst port, max: model [0-9.]* (res_valid), flat [0-9.]* (res_valid), difference +[1-9][0-9]"

check-liberty-bad: FLOW_TESTS = $(LIBERTY_BAD)
check-liberty-bad:
	@mkdir -p $(LIBERTY_BAD)
	@awk -f $(LIBERTY_CASES)/res_valid_late.awk $(VIEWS_OUT)/mandyas_acl_tt.lib > $(LIBERTY_BAD)/mandyas_acl_tt.lib
	@if cmp -s $(VIEWS_OUT)/mandyas_acl_tt.lib $(LIBERTY_BAD)/mandyas_acl_tt.lib; then \
	  echo "check-liberty-bad: $(LIBERTY_CASES)/res_valid_late.awk changed nothing"; exit 1; fi
	$(call expect_failure,check-liberty-bad,\
	  $(call compare_liberty,tt,$(LIBERTY_BAD)/mandyas_acl_tt.lib,$(VIEWS_OUT)/mandyas_acl_tt_min.lib,$(LIBERTY_BAD)),$(LIBERTY_BAD_FAULTS))
