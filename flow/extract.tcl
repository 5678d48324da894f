source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ACL_EXTRACT_DB) 5_route.sdc

# extract_parasitics drops the router's patch shapes from the wires in
# memory (run 07). A repair that keeps the routed wires must not extract in
# its own session, so the routed block is extracted here and the repair
# reads the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ACL_EXTRACT_SPEF)
