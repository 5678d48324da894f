# GLOBAL ROUTE
# Repair from global route parasitics stays on, at both corners.
export SKIP_INCREMENTAL_REPAIR = 0

# FINAL
export POST_FINAL_REPORT_TCL = $(ACL_ROOT)/flow/final_figures.tcl
