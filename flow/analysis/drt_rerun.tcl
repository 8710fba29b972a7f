# Detailed routing run again on an unchanged routed database, for its first iteration only:
# the markers that it reports are those that an ECO's routing starts from when nothing was
# edited. Fill is taken out first, as the ECO stages do.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
global_route -start_incremental
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/drt_rerun.rpt -verbose 1 -droute_end_iter 1
