.PHONY: help
help:
	@echo "make synth        synthesis, build/flow/.../1_synth.odb"
	@echo "make floorplan    floorplan, scan swap, macros, pins and grid, 2_floorplan.odb"
	@echo "make place        placement, scan stitch, detailed placement, 3_place.odb"
	@echo "make cts          clock trees, SRAM and clock gate taps, repair, 4_cts.odb"
	@echo "make route        global and detailed routing, 5_route.odb"
	@echo "make eco          repair on the extracted routed block, changed nets routed again, 5_route.odb"
	@echo "make trim         SRAM delay chains and hold on the extracted repaired block, 5_route.odb"
	@echo "make final        fill, final report and GDS, 6_final.*"
	@echo "make views        hand-off views of the routed block, build/views/"
	@echo "make views-only   the same views and their checks from VIEWS_RESULTS, no flow"
	@echo "make shift-power  vectorless shift-mode power at TT of VIEWS_RESULTS"
	@echo "make signoff      every stage, then signoff and the own checks"
	@echo "make hold-cells   hold cells of the final block by stage, class, area and power"
	@echo "make check-wires  nets whose wires the repair and the trim changed, against the router's"
	@echo "make crossing-timing  paths between clk and axi_clk of CHECK_STAGE's block, both modes, SS, TT and FF"
	@echo "make ci           the CI checks"

include flow/flow.mk
include scripts/checks.mk
include scripts/abstract.mk
include scripts/liberty.mk

# SIGN-OFF
SIGNOFF_CONFIG = signoff/mandyas_acl.toml

.PHONY: bench early ci model

# Coverage joins the bench from RTL freeze on.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# CONTINUOUS INTEGRATION
# Function first, then the flow through placement and the checks on it.
ci: bench xprop xprop-bad place check-flow-reports check-floorplan early check-flow-tests \
  check-scan-shift check-slvt-share check-pin-order check-own-tests

# REFERENCE MODEL
model:
	model/pass_count.sh

# FOUR-STATE CHECK
# The bad input is the RTL with the slot phase's reset removed; the check must fail on it.
.PHONY: xprop xprop-bad

xprop:
	scripts/check_xprop.sh rtl

xprop-bad:
	@rm -rf build/xprop/bad && mkdir -p build/xprop/bad && cp -r rtl build/xprop/bad/
	@patch -s -d build/xprop/bad -p1 < tests/cases/xprop/lost_phase_reset.patch
	@if scripts/check_xprop.sh build/xprop/bad/rtl; then echo "xprop-bad: passed a bad input"; exit 1; fi
	@echo "xprop-bad: failed as it should"

# HOLD CELLS
# The final block's hold cells by the stage that inserted them and by what
# they protect, with their area and their power from the sign-off's report.
.PHONY: hold-cells
hold-cells:
	OPENROAD=$(OPENROAD) scripts/hold_cells.tcl $(FLOW_RESULTS) build/signoff/mandyas_acl/power/instances.tsv
