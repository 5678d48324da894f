# FLOW SET-UP
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

include flow/tech.mk

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mandyas_acl/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/mandyas_acl/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/mandyas_acl/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# DONT_USE_CELLS and MAKE_TRACKS go on the command line because the platform
# config overwrites any value that the design config gives them.
ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  NUM_CORES=$(FLOW_CORES) \
  MAKE_TRACKS=$(CURDIR)/flow/make_tracks.tcl
ORFS_BASE = $(ORFS_COMMON) DONT_USE_CELLS="$(ACL_DONT_USE)"
ORFS = $(ORFS_BASE) WORK_HOME=$(abspath $(FLOW_WORK)) VERILOG_FILES="$(abspath $(RTL_FILES))"

# From the clock tree on, the HB delay cells are free for hold repair and
# every step times the slow and the fast corner together.
ORFS_HOLD = $(ORFS_COMMON) DONT_USE_CELLS="$(ACL_DONT_USE_HOLD)" CORNERS="WC BC" \
  WORK_HOME=$(abspath $(FLOW_WORK)) VERILOG_FILES="$(abspath $(RTL_FILES))"

# STAGE STAMPS
# A stage runs again when the content of its inputs changes, whatever their
# dates. Its stamp holds the hash of those inputs, and the stamp of the stage
# before is one of them.
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-16); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(FLOW_STAMPS)/$(1) is current"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1) && \
	  $(or $(4),$(ORFS)) $(3) && \
	  echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/tech.mk flow/mandyas_acl.sdc flow/mandyas_acl_flow.sdc
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth flow/floorplan.mk flow/make_tracks.tcl flow/place_pins.tcl \
  flow/pin_order.cfg flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan flow/place.mk flow/port_registers.tcl flow/scan_stitch.tcl flow/place_checks.tcl
CTS_INPUTS = $(FLOW_STAMPS)/place flow/cts.mk flow/set_rc.tcl flow/cts_macros.tcl flow/cts_repair.tcl
ROUTE_INPUTS = $(FLOW_STAMPS)/cts flow/route.mk
ECO_INPUTS = $(FLOW_STAMPS)/route flow/extract.tcl flow/eco.tcl flow/eco_sram_taps.tcl flow/eco_split.tcl \
  flow/eco_nets.tcl flow/eco_route.tcl flow/mandyas_acl_pin_skew.sdc
TRIM_INPUTS = $(FLOW_STAMPS)/eco flow/eco_trim.tcl flow/eco_sram_taps.tcl flow/eco_nets.tcl flow/eco_route.tcl \
  flow/mandyas_acl_pin_skew.sdc
FINAL_INPUTS = $(FLOW_STAMPS)/trim flow/final_figures.tcl flow/final_vt.tcl flow/mandyas_acl_pin_skew.sdc

# STAGES
.PHONY: synth floorplan place cts route eco trim final

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	$(call run_stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)
	@cmp -s $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v || cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),do-place)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),do-cts,$(ORFS_HOLD))

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),do-route,$(ORFS_HOLD))

# Routing of the nets that the repair or the trim changed (flow/eco_route.tcl):
# $(1) is the stage's file stem, $(2) the SPEF that it writes, $(3) its label.
# Each session but the last stops after five passes (the first) or ten (the
# others) and, where it left violations, frees the nets that they name for
# the next one, with the nets near any violation that stands from the
# session before. Where the last leaves violations, every signal net is
# routed again.
ECO_ROUTE_ROUNDS = 5
eco_route = $(ORFS_HOLD) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ACL_ROUTE_STEM=$(1) ACL_ROUTE_SPEF=$(2) \
  ACL_ROUTE_LABEL=$(3) ACL_ROUTE_LAST_ROUND=$(ECO_ROUTE_ROUNDS)
eco_route_rounds = { test ! -f $(FLOW_RESULTS)/$(1)_unrouted.odb || { \
  $(call eco_route,$(1),$(2),$(3)) ACL_ROUTE_ROUND=1 RUN_LOG_NAME_STEM=$(1)_route_1 \
  && for round in $$(seq 2 $(ECO_ROUTE_ROUNDS)); do \
    test ! -f $(FLOW_RESULTS)/$(1)_unrouted_again.odb \
    || $(call eco_route,$(1),$(2),$(3)) ACL_ROUTE_ROUND=$$round RUN_LOG_NAME_STEM=$(1)_route_$$round || exit 1; \
  done \
  && { test ! -f $(FLOW_RESULTS)/$(1)_route_every_net \
    || $(call eco_route,$(1),$(2),$(3)) ACL_ROUTE_ROUND=full RUN_LOG_NAME_STEM=$(1)_route_full; }; }; }

# Repair on the extracted parasitics of the routed block, written back as
# 5_route.odb and kept as 5_4_eco.odb for the trim. It reads the router's own
# 5_3_fillcell.odb, so it can run again without routing again. The routed
# block is extracted (flow/extract.tcl) and repaired (flow/eco.tcl), each in
# a session of its own, and then the changed nets are routed again with
# every other wire kept.
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ACL_EXTRACT_DB=5_3_fillcell.odb ACL_EXTRACT_SPEF=5_4_eco_before.spef \
	  && $(ORFS_HOLD) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  && grep -q 'FLW-079[23]' $(FLOW_LOGS)/5_4_eco.log \
	  && $(call eco_route_rounds,5_4_eco,5_4_eco.spef,repaired) \
	  && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb,$(ORFS_HOLD))

# SRAM delay chains read again and hold repaired again on the extracted
# repaired block (flow/eco_trim.tcl), and the changed nets routed again
# (flow/eco_route.tcl). It reads 5_4_eco.odb
# and writes 5_route.odb, so it can run again alone.
trim: eco
	@test -f $(FLOW_RESULTS)/5_4_eco.odb || { echo "trim: $(FLOW_RESULTS)/5_4_eco.odb is missing, run the eco stage"; exit 1; }
	$(call run_stage,trim,$(TRIM_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_5_trim \
	  && grep -q 'FLW-08\(37\|38\|43\)' $(FLOW_LOGS)/5_5_trim.log \
	  && $(call eco_route_rounds,5_5_trim,5_route.spef,trimmed),$(ORFS_HOLD))

# The final stage swaps LVT cells to SLVT where setup or slew still misses
# (flow/final_vt.tcl, before the final report writes 6_final.*). The hook is
# given here, since the other stages' configuration files are their inputs.
final: trim
	$(call run_stage,final,$(FINAL_INPUTS),do-final do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_vt.tcl,$(ORFS_HOLD))

# OWN CHECKS
OPENROAD ?= openroad
FLOW_TESTS = build/flow-tests

.PHONY: check-floorplan check-flow-reports

check-floorplan: place
	CHECK_DESIGN=$(FLOW_RESULTS)/3_place.odb CHECK_SETTINGS="flow/floorplan.mk flow/place.mk" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-flow-reports: place
	tclsh scripts/check_flow_reports.tcl $(FLOW_LOGS) $(FLOW_REPORTS)

# BAD INPUTS
# Each own check must fail on its bad input, and for the planted faults.
define expect_failure
	@mkdir -p $(FLOW_TESTS)
	@if $(2) > $(FLOW_TESTS)/$(1).log 2>&1; then \
	  echo "$(1): passed a bad input, see $(FLOW_TESTS)/$(1).log"; exit 1; fi
	@for fault in $(3); do \
	  grep -q -- "$$fault" $(FLOW_TESTS)/$(1).log || { echo "$(1): '$$fault' missing from $(FLOW_TESTS)/$(1).log"; exit 1; }; \
	done
	@echo "$(1): failed as it should"
endef

.PHONY: check-floorplan-bad check-flow-reports-bad check-withdrawn-macro check-flow-tests

check-floorplan-bad:
	$(call expect_failure,check-floorplan-bad,\
	  CHECK_DESIGN=tests/cases/check_floorplan/bad_floorplan.def \
	  CHECK_SETTINGS=tests/cases/check_floorplan/bad_settings.mk FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl,\
	  "is rotated" "is on the .south. side" "off the M4 tracks" "not a scan flop" \
	  "MAX_ROUTING_LAYER is M9" "on the top track" "enters the keep-out" "from its pin. over 30")

check-flow-reports-bad:
	$(call expect_failure,check-flow-reports-bad,\
	  tclsh scripts/check_flow_reports.tcl tests/cases/flow_reports/logs tests/cases/flow_reports/reports,\
	  "constraint matches nothing" "illegal macro" "unconnected supply:" "unconstrained endpoint" \
	  "placement left 3 violations")

# The withdrawn shape must stop synthesis, and the same memory built from the
# allowed shape must pass, so the failure is the macro list's doing.
WITHDRAWN_CASE = tests/cases/withdrawn_macro

check-withdrawn-macro:
	@rm -rf $(FLOW_TESTS)/allowed_macro $(FLOW_TESTS)/withdrawn_macro
	$(ORFS_BASE) WORK_HOME=$(abspath $(FLOW_TESTS)/allowed_macro) DESIGN_NAME=acl_allowed_macro \
	  VERILOG_FILES=$(CURDIR)/$(WITHDRAWN_CASE)/acl_allowed_macro.v do-yosys-canonicalize \
	  > $(FLOW_TESTS)/allowed_macro.log 2>&1 || { echo "check-withdrawn-macro: allowed shape refused"; exit 1; }
	$(call expect_failure,check-withdrawn-macro,\
	  $(ORFS_BASE) WORK_HOME=$(abspath $(FLOW_TESTS)/withdrawn_macro) DESIGN_NAME=acl_withdrawn_macro \
	  VERILOG_FILES=$(CURDIR)/$(WITHDRAWN_CASE)/acl_withdrawn_macro.v do-yosys-canonicalize,\
	  "fakeram_256x128. referenced in module" "is not part of the design")

check-flow-tests: check-floorplan-bad check-flow-reports-bad check-withdrawn-macro check-abstract-bad

# PLACED TIMING
# Setup at the slow corner in both modes, hold at the fast corner in both.
TIMING_VIEWS = func_slow:WC:func func_fast:BC:func shift_slow:WC:shift shift_fast:BC:shift

.PHONY: place-timing
place-timing: place
	@for view in $(TIMING_VIEWS); do \
	  set -- $$(echo $$view | tr : ' '); name=$$1; corner=$$2; mode=$$3; \
	  $(ORFS) CORNER=$$corner ACL_TIMING_NAME=$$name ACL_TIMING_SDC=$(CURDIR)/flow/mandyas_acl_$$mode.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_$$name run > /dev/null || exit 1; \
	  head -4 $(FLOW_REPORTS)/3_timing_$$name.rpt; \
	done

# SIGN-OFF RUN
# Every stage from a clean checkout to GDS, then every check of the sign-off
# command in both modes, then the project's own checks that the command does
# not run, given as make targets. A failure does not stop the later checks.
SIGNOFF_SCRIPTS ?=
# SIGNOFF_FLAGS=--record writes the run's main figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: final
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="signoff"; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed"

# HAND-OFF VIEWS
# views-only writes the views of the routed database in VIEWS_RESULTS without
# running the flow. Each OpenROAD run is a session of its own: one per
# Liberty corner, one more per corner for the output arcs of its min library,
# one per constraint mode and one for the abstract. The abstract and the
# timing models are then checked against the routed block (scripts/abstract.mk,
# scripts/liberty.mk).
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_OUT ?= build/views
VIEWS_LOGS ?= build/views_logs
VIEWS_RUNS = ss tt ff ss_min tt_min ff_min func shift abstract
VIEWS_FILES = mandyas_acl.gds mandyas_acl.v mandyas_acl.spef mandyas_acl.lef \
  mandyas_acl_ss.lib mandyas_acl_tt.lib mandyas_acl_ff.lib \
  mandyas_acl_ss_min.lib mandyas_acl_tt_min.lib mandyas_acl_ff_min.lib \
  mandyas_acl_func.sdc mandyas_acl_shift.sdc mandyas_acl_pin_order.cfg

.PHONY: views views-only

views: final
	@$(MAKE) --no-print-directory views-only

views-only:
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@rm -f $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES)) $(VIEWS_LOGS)/mandyas_acl_*_capacitance.lib
	@failed=""; \
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/mandyas_acl.gds || failed="gds"; \
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_OUT)/mandyas_acl.spef || failed="$$failed spef"; \
	cp flow/pin_order.cfg $(VIEWS_OUT)/mandyas_acl_pin_order.cfg || failed="$$failed pin_order"; \
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) scripts/write_netlist.tcl $(VIEWS_RESULTS)/6_final.odb \
	  $(VIEWS_OUT)/mandyas_acl.v > $(VIEWS_LOGS)/netlist.log 2>&1 || failed="$$failed netlist"; \
	for run in $(VIEWS_RUNS); do \
	  echo "views: $$run, log $(VIEWS_LOGS)/$$run.log"; \
	  script=flow/write_views.tcl; \
	  if [ $$run = abstract ]; then script=flow/write_abstract.tcl; fi; \
	  VIEWS_RUN=$$run VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_LOGS) \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 $$script > $(VIEWS_LOGS)/$$run.log 2>&1 \
	    || failed="$$failed $$run"; \
	done; \
	for corner in ss tt ff; do \
	  tclsh flow/merge_min_model.tcl $(VIEWS_OUT)/mandyas_acl_$$corner.lib \
	    $(VIEWS_LOGS)/mandyas_acl_$${corner}_min_capacitance.lib $(VIEWS_OUT)/mandyas_acl_$${corner}_min.lib \
	    >> $(VIEWS_LOGS)/$${corner}_min.log 2>&1 || failed="$$failed $${corner}_min"; \
	done; \
	for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_OUT)/$$file || failed="$$failed $$file"; \
	done; \
	for check in check-abstract check-liberty check-liberty-bad shift-power; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views: failed or missing:$$failed"; exit 1; fi; \
	echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_OUT)"

# Power in shift mode, for the integration notes: vectorless, at TT.
.PHONY: shift-power
shift-power:
	@mkdir -p $(VIEWS_LOGS)
	@OPENROAD=$(OPENROAD) scripts/shift_power.tcl $(VIEWS_RESULTS) > $(VIEWS_LOGS)/shift_power.log 2>&1 \
	  || { tail -3 $(VIEWS_LOGS)/shift_power.log; exit 1; }
	@grep '^shift_power:' $(VIEWS_LOGS)/shift_power.log
