# Parasitics of the wires that the first timing ECO routed, for the second, from a session of their
# own (an extraction in the repair's session left the router 182,569 markers, top-eco-5).
source $::env(SCRIPTS_DIR)/load.tcl
set no_constraints 5_5_post_none.sdc
close [open $::env(RESULTS_DIR)/$no_constraints w]
load_design $::env(ECO_POST_DB) $no_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_post_before.spef
