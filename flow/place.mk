# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(ACL_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ACL_ROOT)/flow/place_checks.tcl
