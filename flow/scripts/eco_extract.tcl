# Parasitics of the routed database for the timing ECO
# Extraction drops the router's patches from the database in memory, so this session only
# writes the SPEF, and the ECO reads it in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
