# Timing on the extracted parasitics, one corner at a time
# The stage reads its SPEF once without a corner, and SKIP_REPORT_METRICS leaves its timing
# report out, so the SPEF is read again for each corner and the slack is reported here.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "Final %-5s setup WNS %7.1f ps, TNS %10.1f ps; hold WNS %7.1f ps, TNS %9.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# worst paths
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
