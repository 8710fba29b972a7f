# Hold endpoints at the fast corner by kind, with the clock skew of their worst paths
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hold_kinds.tcl]

# ANALYSIS_ODB names a database in the results folder, with its SDC beside it. A routed
# one is timed on its SPEF, a placed one on the estimate that the tree was built with.
set odb $::env(ANALYSIS_ODB)
set stem [file rootname $odb]
load_design $odb $stem.sdc
set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}
puts "Hold classes of $odb, $parasitics"

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "  %-5s setup WNS %7.1f ps; hold WNS %7.1f ps, TNS %9.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# every endpoint under the repair's margin, one path each
set margin $::env(HOLD_SLACK_MARGIN)
set path_ends [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
puts "Endpoints under $margin ps at the fast corner: [llength $path_ends]"

# The skew is the capture clock's late arrival at the fast corner less the launch clock's
# early arrival, less the reconvergence credit of their shared branch. A hold check sits on
# the launch edge, so the credit is what is left of the required time after the capture
# arrival, the constraints' 8 ps of hold uncertainty and the library hold time.
set hold_uncertainty 8.0

proc launch_arrival {pin} {
  if {![get_property $pin is_clock]} {
    set pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  return [expr {1e12 * [$path arrival]}]
}

proc path_skew {path_end start_pin} {
  set capture [expr {1e12 * [$path_end target_clk_delay]}]
  set credit [expr {$capture + $::hold_uncertainty + 1e12 * ([$path_end margin] - [$path_end data_required_time])}]
  return [expr {$capture - [launch_arrival $start_pin] - $credit}]
}

set rows [dict create]
set leaf_rows [dict create]
set worst_endpoints [dict create]
foreach path_end $path_ends {
  set endpoint [get_property $path_end endpoint]
  set kind [endpoint_kind $endpoint]
  set slack [get_property $path_end slack]
  set start_pin [get_property $path_end startpoint]
  set skew ""
  if {[$start_pin is_top_level_port]} {
    if {$kind eq "data"} {
      set kind "data from an input port"
    }
  } else {
    set launch_cell [get_cells -of_objects $start_pin]
    set skew [path_skew $path_end $start_pin]
  }
  dict lappend rows $kind [list $slack $skew]
  if {![dict exists $worst_endpoints $kind]} {
    dict set worst_endpoints $kind [get_full_name $endpoint]
  }

  # scan neighbours: the same leaf gate, two leaves of one root gate, or two root gates
  if {$kind eq "scan input" && ![$start_pin is_top_level_port]} {
    set launch [sta::sta_to_db_inst $launch_cell]
    set capture [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    set launch_gates [clock_gates $launch]
    set capture_gates [clock_gates $capture]
    if {[lindex $launch_gates 0] eq [lindex $capture_gates 0]} {
      set relation "same leaf"
    } elseif {[lindex $launch_gates end] eq [lindex $capture_gates end]} {
      set relation "other leaf, same root gate"
    } else {
      set relation "other root gate"
    }
    dict lappend leaf_rows $relation [list $slack $skew]
  }
}

proc report_rows {title rows} {
  puts "\n$title"
  puts [format "  %-26s %6s %6s %6s %6s %8s %9s %9s" kind "< $::margin" "< 10" "< 5" "< 0" worst \
    "skew med" "skew max"]
  dict for {kind values} $rows {
    set slacks [lmap value $values {lindex $value 0}]
    set skews [lsearch -all -inline -not [lmap value $values {lindex $value 1}] {}]
    set under {}
    foreach limit {10 5 0} {
      lappend under [llength [lsearch -all -inline -not [lmap slack $slacks {expr {$slack < $limit}}] 0]]
    }
    set worst_skew [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]
    puts [format "  %-26s %6d %6d %6d %6d %8.1f %9s %9s" $kind [llength $values] {*}$under \
      [tcl::mathfunc::min {*}$slacks] [format_ps [median $skews]] [format_ps $worst_skew]]
  }
}

report_rows "Hold endpoints by kind (slack and launch-to-capture skew in ps, fast corner)" $rows
report_rows "Scan inputs by the leaf gates of launch and capture" $leaf_rows

# the worst path of each kind
dict for {kind endpoint} $worst_endpoints {
  puts "\nWorst $kind"
  report_checks -path_delay min -scenes fast -to [get_pins $endpoint] -format full_clock -digits 1
}
