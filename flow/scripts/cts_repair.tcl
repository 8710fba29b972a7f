# Setup and hold repair on the built tree
# Port budgets count from the mean clock arrival at the registers, which only exists once
# the tree is built, so the project's constraints are read again with propagated clocks.
set ::clock_tree_built 1
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
macro_clocks_to_mean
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

# SLVT first, then the read clocks placed between their address and data paths, then SLVT
# again for the paths that the move made critical
swap_to_slvt $::env(SLVT_SWAP_MARGIN) $::env(SLVT_SWAP_SHARE)
macro_read_clocks_to_slack
swap_to_slvt $::env(SLVT_SWAP_MARGIN) $::env(SLVT_SWAP_SHARE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Setup repair takes only the worst of the failing endpoints (CTS_REPAIR_TNS percent, none
# at 0), with at most ten passes each. On the built tree it makes under one move a second,
# against ten after placement, and without the pass limit it spent 600 moves on one clock-gate
# enable that it could not improve.
if {$::env(CTS_REPAIR_TNS) > 0} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(CTS_REPAIR_TNS) -max_passes 10 -verbose
}

# hold, in rounds that stop when one gains nothing
repair_hold_in_rounds $::env(HOLD_SLACK_MARGIN) $::env(HOLD_BUFFER_PERCENT)

detailed_placement
optimize_mirroring
utl::info FLW 750 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
