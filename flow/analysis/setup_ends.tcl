# The setup endpoints that miss at the slow corner on the final database, with the room
# around each: how much later its capture register's clock could come (the setup slack of
# the paths out of that register, the hold slack of the paths into it) and how much earlier
# the launch register's clock could come (setup into the launch register, hold out of it).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set limit [expr {[info exists ::env(SETUP_ENDS_LIMIT)] ? $::env(SETUP_ENDS_LIMIT) : 0.0}]

proc worst {delay scene args} {
  set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    return "-"
  }
  return [format "%.1f" [get_property $path_end slack]]
}

proc clock_ps {cell scene_delay} {
  set pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $scene_delay]
  return [format "%.1f" [expr {1e12 * [$path arrival]}]]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set ends [find_timing_paths -path_delay max -scenes slow -slack_max $limit -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack]
puts "\nSetup endpoints at the slow corner under $limit ps: [llength $ends]"
puts [format "%-52s %7s %-48s %7s %7s %7s %7s %7s %7s %s" endpoint slack start "clk cap" "clk lau" \
  "out cap" "hold in" "in lau" "hold lo" "launch clock net"]
# the timer's path objects do not outlive the next search, so the ends are read first
set rows {}
foreach path_end $ends {
  lappend rows [list [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
}
set captures [dict create]
set launches [dict create]
foreach row $rows {
  lassign $row end_name start_name slack
  set capture [get_cells -of_objects [get_pins $end_name]]
  set launch [get_cells -of_objects [get_pins $start_name]]
  dict incr captures [get_full_name $capture]
  dict incr launches [get_full_name $launch]
  set capture_q [get_pins -of_objects $capture -filter "direction == output"]
  set capture_d [get_pins -of_objects $capture -filter "direction == input && is_clock == 0"]
  set launch_d [get_pins -of_objects $launch -filter "direction == input && is_clock == 0"]
  set launch_q [get_pins -of_objects $launch -filter "direction == output"]
  set launch_clock [lindex [get_nets -of_objects [get_pins -of_objects $launch -filter "is_clock"]] 0]
  puts [format "%-52s %7.1f %-48s %7s %7s %7s %7s %7s %7s %s" $end_name $slack $start_name \
    [clock_ps $capture max] [clock_ps $launch max] \
    [worst max slow -through $capture_q] [worst min fast -to $capture_d] \
    [worst max slow -to $launch_d] [worst min fast -through $launch_q] [get_full_name $launch_clock]]
}
puts "\nCapture registers: [dict size $captures], launch registers: [dict size $launches]"
foreach {name count} $launches {
  puts "  launch $name: $count endpoints"
}

if {[llength $rows] > 0} {
  report_checks -path_delay max -scenes slow -to [get_pins [lindex $rows 0 0]] -format full_clock \
    -digits 1 -fields {capacitance slew fanout input_pin}
}
