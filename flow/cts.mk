# CLOCK TREE
# Wire RC for every stage from here on, clock wires on M5.
export LAYER_PARASITICS_FILE = $(ACL_ROOT)/flow/set_rc.tcl

export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(ACL_ROOT)/flow/cts_macros.tcl
export POST_CTS_TCL = $(ACL_ROOT)/flow/cts_repair.tcl

# The port budgets follow the tree, so the flow's own repair after the tree
# is skipped and the hook repairs once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export ACL_FLOW_SDC = $(ACL_ROOT)/flow/mandyas_acl_flow.sdc

# TIMING REPAIR
# From the tree on, the flow repairs at the slow and the fast corner in one
# session. CORNERS is set on make's command line for those stages only, and
# these lists name the libraries of each. The SRAMs have one typical view,
# which serves both.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold is repaired 10 ps past zero, because the sign-off timer reads fast
# corner hold a few ps worse than the flow's parasitics estimate. Setup is
# repaired 15 ps past zero, because run 05 lost 9 ps of setup from global
# route to the extracted routed block, and slew and capacitance 10% inside
# their limits, because 60 pins crossed the slew limit there.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
