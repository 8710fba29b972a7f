# Timing ECO on the routed database: SLVT on the paths that extraction shows failing
# A swap keeps footprint and pins, so routes stay as they are and only the GDS changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source [file join [file dirname [info script]] vt_swap.tcl]

# One SPEF read without a corner left the fast corner's hold a few ps off sign-off's, so
# each corner reads it.
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
  }
}

proc report_corners {tag} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $tag $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

read_extracted
report_corners "Extracted"

# A swap loses the extracted parasitics of the swapped cells' nets, and the timer then read
# -828.5 ps where sign-off later read -30.2 (run 015). The SPEF is read again after every
# pass, so that each pass picks its cells from true slack.
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set swapped [swap_to_slvt $::env(ECO_SWAP_MARGIN) $::env(ECO_SWAP_SHARE) $::env(ECO_HOLD_FLOOR) 1]
  if {$round == 1} {
    report_corners "Round 1 before reading the SPEF again"
  }
  read_extracted
  report_corners "Round $round"
  if {$swapped == 0 || [sta::worst_slack_cmd max] >= 0} {
    break
  }
}

# The paths that are left, many an endpoint and with a small margin, so that the parallel
# paths from a key macro's read data are reached as well (run 036: -42.1 ps after the rounds
# above, -31.8 ps after five of these)
if {[info exists ::env(ECO_SWAP_PATHS)] && $::env(ECO_SWAP_PATHS) > 1} {
  for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
    if {[sta::worst_slack_cmd max] >= 0} {
      break
    }
    set swapped [swap_to_slvt $::env(ECO_SWAP_PATHS_MARGIN) $::env(ECO_SWAP_SHARE) $::env(ECO_HOLD_FLOOR) 1 \
      $::env(ECO_SWAP_PATHS)]
    read_extracted
    report_corners "Round $round of $::env(ECO_SWAP_PATHS) paths an endpoint"
    if {$swapped == 0} {
      break
    }
  }
}

# slew, from the extracted parasitics
if {[swap_slew_drivers] > 0} {
  read_extracted
}
foreach corner $::env(CORNERS) {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scene $corner
}
report_corners "After the ECO"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_SLVT_OUTPUT)
