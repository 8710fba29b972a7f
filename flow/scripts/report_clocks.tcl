# Clock insertion delay and skew of a built tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_ODB) $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]

# parasitics: extracted once the design is routed, else estimated as the tree was built
set spef $::env(RESULTS_DIR)/[file rootname $::env(CLOCK_REPORT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}
puts "Clocks of $::env(CLOCK_REPORT_ODB), $parasitics"

# Sinks by kind. The latency of a sink is the arrival of the rising clock at its pin, late at
# the slow corner and early at the fast corner.
proc sink_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    return "clock gates"
  }
  if {[string match fakeregfile* $master]} {
    return "macros"
  }
  return "flops"
}

proc arrival_ps {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {1e12 * [$path arrival]}]
}

sta::worst_slack_cmd max
foreach clock {clk pclk} {
  set late {}
  set early {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {
    set kind [sink_kind $pin]
    if {$kind eq "clock gates"} {
      continue
    }
    set max [arrival_ps $pin max]
    set min [arrival_ps $pin min]
    if {$max ne "" && $min ne ""} {
      dict lappend late $kind $max
      dict lappend early $kind $min
    }
  }
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $gate -filter "name == CLK"]
    set max [arrival_ps $pin max]
    set min [arrival_ps $pin min]
    if {$max ne "" && $min ne "" && [lsearch [get_property [get_property $pin clocks] name] $clock] >= 0} {
      dict lappend late "clock gates" $max
      dict lappend early "clock gates" $min
    }
  }

  puts "\nClock $clock: latency in ps (slow late / fast early)"
  puts [format "  %-12s %6s  %21s  %21s  %13s" sinks count "min / mean / max" "min / mean / max" "skew"]
  dict for {kind values} $late {
    set fast [dict get $early $kind]
    set slow_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set fast_mean [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
    set slow_min [tcl::mathfunc::min {*}$values]
    set slow_max [tcl::mathfunc::max {*}$values]
    set fast_min [tcl::mathfunc::min {*}$fast]
    set fast_max [tcl::mathfunc::max {*}$fast]
    puts [format "  %-12s %6d  %6.1f %6.1f %6.1f  %6.1f %6.1f %6.1f  %6.1f %6.1f" $kind [llength $values] \
      $slow_min $slow_mean $slow_max $fast_min $fast_mean $fast_max \
      [expr {$slow_max - $slow_min}] [expr {$fast_max - $fast_min}]]
  }
}

# the timer's own figures, one corner at a time
foreach name [sta::scenes] {
  puts "\nCorner $name"
  report_clock_latency -clocks {clk pclk} -scenes $name -digits 1
  report_clock_skew -setup -scenes $name -digits 1
  report_clock_skew -hold -scenes $name -digits 1
}

# slack at each corner with this tree
puts "\nTiming at each corner"
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  puts [format "  %-5s setup WNS %7.1f ps, TNS %10.1f ps; hold WNS %7.1f ps, TNS %9.1f ps" $name \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
