# Clock tree of the placed database, up to the point where hold repair starts
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)

# tree, as the stage builds it
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
log_cmd clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# Only the start of cts_repair.tcl follows: macro clocks to the mean flop latency and the
# constraints with the built tree. Its SLVT swaps, second read clock move and repairs are
# left out, so the hold paths are those that the repair was given.
set ::clock_tree_built 1
source [file join [file dirname $::env(PRE_CTS_TCL)] macro_clocks.tcl]
macro_clocks_to_mean
read_sdc $::env(PROJECT_SDC)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(RESULTS_DIR)/4_before_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_before_hold.sdc
