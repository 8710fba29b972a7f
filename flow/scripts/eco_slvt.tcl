# Timing ECO on the routed database: SLVT on the paths that extraction shows failing
# A swap keeps footprint and pins, so routes stay as they are and only the GDS changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
read_spef $::env(RESULTS_DIR)/5_route.spef
source [file join [file dirname [info script]] vt_swap.tcl]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

swap_to_slvt $::env(ECO_SWAP_MARGIN) $::env(ECO_SWAP_SHARE) $::env(ECO_HOLD_FLOOR)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
