# Setup and hold repair on the built tree
# Port budgets count from the mean clock arrival at the registers, which only exists once
# the tree is built, so the project's constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFHx*]

# The platform bars the HB delay cells with every other *xp* cell. Hold repair on the macro
# inputs needs about 50 ps each, which they give in a fraction of the area of buffer chains.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
optimize_mirroring
utl::info FLW 750 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
