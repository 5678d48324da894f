# PLACEMENT
export PLACE_DENSITY = 0.60
# Port registers and the cells between them and their pins stay within this
# many um of the pin, measured from the pin's centre to the cell's centre.
export ACL_PORT_REGISTER_REACH = 30
export POST_GLOBAL_PLACE_TCL = $(ACL_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ACL_ROOT)/flow/place_checks.tcl
