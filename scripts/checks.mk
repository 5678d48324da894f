# OWN CHECKS ON A DATABASE
# CHECK_STAGE names the database: place for 3_place.odb, cts for 4_cts.odb,
# final for 6_final.odb. The sign-off run takes final.
CHECK_STAGE ?= place
CHECK_WORK = build/checks
CHECK_DATABASE_place = $(FLOW_RESULTS)/3_place.odb
CHECK_DATABASE_cts = $(FLOW_RESULTS)/4_cts.odb
CHECK_DATABASE_final = $(FLOW_RESULTS)/6_final.odb
CHECK_DATABASE = $(CHECK_DATABASE_$(CHECK_STAGE))
CHECK_NETLIST = $(CHECK_WORK)/$(basename $(notdir $(CHECK_DATABASE))).v
CHECK_FLOW_NETLIST_place = $(FLOW_RESULTS)/1_synth.v
CHECK_FLOW_NETLIST_cts = $(FLOW_RESULTS)/1_synth.v
CHECK_FLOW_NETLIST_final = $(FLOW_RESULTS)/6_final.v
CHECK_FLOW_NETLIST = $(CHECK_FLOW_NETLIST_$(CHECK_STAGE))
# The tree stage orders each chain again on the clock tree.
CHECK_CHAINS_place = $(FLOW_RESULTS)/3_scan_chains.txt
CHECK_CHAINS_cts = $(FLOW_RESULTS)/4_scan_chains.txt
CHECK_CHAINS_final = $(FLOW_RESULTS)/4_scan_chains.txt
CHECK_CHAINS = $(CHECK_CHAINS_$(CHECK_STAGE))
CHECK_GDS ?= $(FLOW_RESULTS)/6_final.gds
CHECK_SDC = flow/mandyas_acl_func.sdc
PYTHON_EXE ?= python3
CHECK_ENV = FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE)

# Before the final stage, wire parasitics are estimated from placement with
# the flow's own layer values. The final database has extracted ones.
CHECK_PARASITICS_place = flow/set_rc.tcl
CHECK_PARASITICS_cts = flow/set_rc.tcl
CHECK_PARASITICS_final = $(FLOW_RESULTS)/6_final.spef
CHECK_PARASITICS = $(CHECK_PARASITICS_$(CHECK_STAGE))

ifeq ($(CHECK_DATABASE),)
  $(error CHECK_STAGE is '$(CHECK_STAGE)', not place, cts or final)
endif

.PHONY: check-scan-shift check-slvt-share check-withdrawn-absent check-clocks check-pin-order check-own crossing-timing

# The simulation netlist is written from the database every time, so it is
# never older than the database.
check-scan-shift:
	$(CHECK_ENV) scripts/write_netlist.tcl $(CHECK_DATABASE) $(CHECK_NETLIST)
	$(CHECK_ENV) scripts/check_scan_shift.sh $(CHECK_NETLIST) $(CHECK_CHAINS)

check-slvt-share:
	$(CHECK_ENV) scripts/check_slvt_share.tcl $(CHECK_DATABASE)

# The netlist is the flow's own: the synthesized one up to the tree, the
# final one after. The GDS is written by the final stage. Give CHECK_GDS= to
# check the netlist and the database alone, which the verdict then states.
check-withdrawn-absent:
	$(CHECK_ENV) scripts/check_withdrawn_absent.sh $(CHECK_FLOW_NETLIST) $(CHECK_DATABASE) $(CHECK_GDS)

check-clocks:
	$(CHECK_ENV) scripts/check_clocks.tcl $(CHECK_DATABASE) $(CHECK_SDC) $(CHECK_PARASITICS)

check-pin-order:
	$(CHECK_ENV) scripts/check_pin_order.tcl flow/pin_order.cfg $(CHECK_DATABASE)

check-own: check-scan-shift check-slvt-share check-withdrawn-absent check-clocks check-pin-order

# SIGN-OFF RUN
SIGNOFF_SCRIPTS += check-scan-shift check-slvt-share check-withdrawn-absent check-clocks check-pin-order hold-cells \
  check-wires check-wires-bad
signoff: export CHECK_STAGE = final

# BAD INPUTS
# The logs of these cases go to build/checks/bad.
OWN_CASES = tests/cases
OWN_TESTS = $(CHECK_WORK)/bad

.PHONY: check-scan-shift-bad check-slvt-share-bad check-withdrawn-absent-bad check-clocks-bad check-pin-order-bad \
  check-own-tests

check-scan-shift-bad check-slvt-share-bad check-withdrawn-absent-bad check-clocks-bad check-pin-order-bad: \
  FLOW_TESTS = $(OWN_TESTS)

check-scan-shift-bad:
	$(call expect_failure,check-scan-shift-bad,\
	  $(CHECK_ENV) scripts/check_scan_shift.sh $(OWN_CASES)/scan_shift/bad_chains.v $(OWN_CASES)/scan_shift/bad_chains.txt,\
	  "chain  3 FAIL: bits come out after 2 edges not inverted" "chain  7 FAIL: bits come out after 2 edges inverted" \
	  "chain 12 FAIL: .* no delay fits" "SCAN FAIL 3 of 16 chains")

check-slvt-share-bad:
	$(call expect_failure,check-slvt-share-bad,\
	  $(CHECK_ENV) scripts/check_slvt_share.tcl $(OWN_CASES)/slvt_share/slvt_heavy.def,\
	  "FAIL 60.0% of 5 cells are SLVT")

check-withdrawn-absent-bad:
	@mkdir -p $(OWN_TESTS)
	@$(PYTHON_EXE) $(OWN_CASES)/withdrawn_absent/write_gds.py $(OWN_TESTS)/withdrawn.gds
	$(call expect_failure,check-withdrawn-absent-bad,\
	  $(CHECK_ENV) scripts/check_withdrawn_absent.sh $(OWN_CASES)/withdrawn_absent/withdrawn.v \
	    $(OWN_CASES)/withdrawn_absent/withdrawn.def $(OWN_TESTS)/withdrawn.gds,\
	  "netlist .* names fakeram_256x128" "FOUND master fakeram_256x128" "FOUND instance action.memory" \
	  "GDS .* holds a cell fakeram_256x128")

check-clocks-bad:
	$(call expect_failure,check-clocks-bad,\
	  $(CHECK_ENV) scripts/check_clocks.tcl $(OWN_CASES)/clocks/bad_tree.def $(OWN_CASES)/clocks/bad_tree.sdc flow/set_rc.tcl,\
	  "clk reaches a register after" "clk has .* of skew at its registers" \
	  "SRAM node_memory is clocked .* after" "SRAM action_memory is clocked .* before" \
	  "skew from clk to axi_clk")

check-pin-order-bad:
	$(call expect_failure,check-pin-order-bad,\
	  $(CHECK_ENV) scripts/check_pin_order.tcl $(OWN_CASES)/pin_order/pin_order.cfg $(OWN_CASES)/pin_order/bad_pins.def,\
	  "f is listed but is not a port" "port e is not listed" "a.1. at 3.000 um is not after" \
	  "b is on M4" "c is not on the south edge" "d at 19.500 um is outside its span")

check-own-tests: check-scan-shift-bad check-slvt-share-bad check-withdrawn-absent-bad check-clocks-bad \
  check-pin-order-bad

# ROUTED WIRES KEPT BY THE REPAIR
# Each signal and clock net's wire in the router's database is compared with
# the one after the repair and the trim, as a set of shapes. The nets that
# those stages list as changed, and the nets that they add or remove, may
# differ. Of the others, at least WIRES_MIN_KEPT percent must keep their
# wires exactly.
WIRES_BEFORE ?= $(FLOW_RESULTS)/5_3_fillcell.odb
WIRES_AFTER ?= $(FLOW_RESULTS)/5_route.odb
WIRES_LISTS ?= $(FLOW_RESULTS)/5_4_eco_nets.txt $(FLOW_RESULTS)/5_5_trim_nets.txt
WIRES_WORK ?= $(CHECK_WORK)/wires
WIRES_MIN_KEPT ?= 99.0
WIRES_ENV = $(CHECK_ENV) WIRES_BEFORE=$(WIRES_BEFORE) WIRES_WORK=$(WIRES_WORK)

.PHONY: check-wires check-wires-bad

check-wires:
	@mkdir -p $(WIRES_WORK)
	cat $(WIRES_LISTS) > $(WIRES_WORK)/changed_nets.txt
	$(WIRES_ENV) WIRES_AFTER=$(WIRES_AFTER) WIRES_CHANGED=$(WIRES_WORK)/changed_nets.txt WIRES_MIN_KEPT=$(WIRES_MIN_KEPT) \
	  scripts/compare_wires.tcl

# The bad copy is made from the router's database at run time: one port
# net's longest segment moves by a track, and no net is listed as changed.
# One net of 84,000 stays inside the 99% limit, so the case runs at 100%.
WIRES_MOVE_NET ?= axi_aresetn

check-wires-bad: FLOW_TESTS = $(OWN_TESTS)

check-wires-bad:
	$(call expect_failure,check-wires-bad,\
	  $(WIRES_ENV) WIRES_MOVE_NET=$(WIRES_MOVE_NET) WIRES_MIN_KEPT=100 scripts/compare_wires.tcl,\
	  "wires: moved $(WIRES_MOVE_NET)'s" "wires:   $(WIRES_MOVE_NET) .* 2 shapes differ" \
	  "wires: FAIL .* of untouched nets kept their wires. limit 100%")

# PATHS BETWEEN THE CLOCKS
# A report for the run records, not a check: the worst setup and hold of
# every endpoint between clk and axi_clk, in both modes at SS, TT and FF.
crossing-timing:
	@mkdir -p $(CHECK_WORK)
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    log=$(CHECK_WORK)/crossing_$${mode}_$$corner.log; \
	    $(CHECK_ENV) scripts/crossing_timing.tcl $(CHECK_DATABASE) flow/mandyas_acl_$$mode.sdc $(CHECK_PARASITICS) \
	      $$corner > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	    grep '^crossing_timing:' $$log; \
	    if grep -q '^crossing_timing: FAIL' $$log || [ $$(grep -c '^crossing_timing: ' $$log) -ne 4 ]; then \
	      echo "crossing-timing: $$log is incomplete"; exit 1; fi; \
	  done; \
	done
