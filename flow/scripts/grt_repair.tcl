# Repair on the global routes, with the same limits as after the tree
# The stock repair of this stage has no pass limit, and after the tree the same repair spent
# ten minutes on one endpoint without gain, so the stage runs with SKIP_INCREMENTAL_REPAIR
# and this hook repairs instead. Setup repair runs only when GRT_REPAIR_TNS is above zero.
# The routes of the nets that repair and legalization touch are redone incrementally.
source [file join [file dirname [info script]] hold_repair.tcl]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFHx*]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -verbose
if {$::env(GRT_REPAIR_TNS) > 0} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(GRT_REPAIR_TNS) -max_passes 10 \
    -max_iterations $::env(GRT_REPAIR_ITERATIONS) -verbose
}
repair_hold_in_rounds $::env(HOLD_SLACK_MARGIN) $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
utl::info FLW 770 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
