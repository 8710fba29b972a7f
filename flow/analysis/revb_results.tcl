# Revision B's forced compare results on its final database, with its extracted parasitics:
# for each result gate, the arrival at the slow corner of revision A's compare result and of
# the shortcut at its inputs, and the slack at its output. Shows whether the shortcut or the
# added gate on revision A's compare path sets the slack.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_tns -digits 1

proc arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set late [expr {1e12 * [$path arrival]}]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] fall max]
  return [format "%.1f" [expr {max($late, 1e12 * [$path arrival])}]]
}

proc slack_ps {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 1] 0]
  if {$path_end eq ""} {
    return "-"
  }
  return [format "%.1f" [get_property $path_end slack]]
}

puts [format "%-36s %-14s %9s %9s %9s" gate master "A (rev A)" "B (short)" "slack Y"]
set results [get_cells eco_*_result*]
foreach cell $results {
  set name [get_full_name $cell]
  set a [arrival_ps [get_pins $name/A]]
  set b [arrival_ps [get_pins $name/B]]
  puts [format "%-36s %-14s %9s %9s %9s" $name [get_property $cell ref_name] $a $b [slack_ps [get_pins $name/Y]]]
}
puts "\nShortcut outputs (arrival at the slow corner, ps):"
foreach cell [get_cells eco_*_shortcut] {
  set name [get_full_name $cell]
  puts [format "  %-36s %9s" $name [arrival_ps [get_pins $name/Y]]]
}
