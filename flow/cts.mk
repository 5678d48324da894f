# CLOCK TREE
# Wire RC for every stage from here on, clock wires on M5.
export LAYER_PARASITICS_FILE = $(ACL_ROOT)/flow/set_rc.tcl

export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

# The builder takes the clock gates as macro sinks, and by default clusters
# them in fours over up to 94 um. On run 11 such a net (delaynet_17_clk) had
# 16 pins and 192 um of wire behind a BUFx8 once the gate moves had joined
# it, and clk reached 366.6 ps against the clock check's 350 ps. Gates are
# clustered in twos within 40 um, and BUFx16f may drive the longer nets. On
# the placement estimate at the end of the tree stage that took clk from
# 388.4 to 345.4 ps (skew 97.0 to 69.1 ps) and the stage's hold buffers from
# 815 to 51 (run 12). CTS_ARGS replaces the flow's own arguments, so those
# are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL" \
  -macro_clustering_size 2 -macro_clustering_max_diameter 40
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
