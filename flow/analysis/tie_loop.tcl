# The tie loop in two halves on the routed database, with its extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# worst slack in ps of the paths that the arguments select, or "-" when there are none
proc worst {delay scene args} {
  set path_end [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    return "-"
  }
  return [format "%.1f" [get_property $path_end slack]]
}

proc arrival_ps {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  return [expr {1e12 * [$path arrival]}]
}

proc spread {pins min_max} {
  set values [lmap pin $pins {arrival_ps $pin $min_max}]
  return [format "%.1f %.1f %.1f" [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# The slot bits of the upper nodes' heads carry the names of the top-level tie_slot buses.
set heads [get_cells {*u_node.head_l*_reg *u_node.head_r*_reg tie_slot_l*_reg tie_slot_r*_reg}]
set head_data [get_pins -of_objects $heads -filter "direction == input && is_clock == 0"]
set head_clocks [get_pins -of_objects $heads -filter "is_clock"]
set keys [get_cells {group*.lane*.u_key.u_macro}]
puts "Head registers [llength $heads], key macros [llength $keys]"

# both halves over all key macros
set address [get_pins -of_objects $keys -filter "name =~ raddr_in* || name == ren_in"]
set read_data [get_pins -of_objects $keys -filter "name =~ rdata_out*"]
set request [worst max slow -from $heads -to $address]
set answer [worst max slow -through $read_data -to $head_data]
puts "\nTie loop at the slow corner (ps)"
puts "  request, head registers to key read address: $request"
puts "  answer, key read data to head registers:     $answer"
puts "  sum:                                         [format %.1f [expr {$request + $answer}]]"

report_checks -path_delay max -scenes slow -from $heads -to $address -format full_clock -digits 1 \
  -fields {capacitance slew fanout}
report_checks -path_delay max -scenes slow -through $read_data -to $head_data -format full_clock \
  -digits 1 -fields {capacitance slew fanout}

# Each read clock trades slack between the address paths into its macro and the data paths
# out of it. Those come from other units too (the output unit reads keys), so a move is
# bounded by every path at the pins and not by the loop alone.
puts "\nKey macros (ps): read clock arrival at slow (late) and fast (early), setup slack at slow, hold at fast"
puts [format "  %-34s %7s %7s %8s %8s %7s %8s %8s %7s %8s %8s" macro "rclk SS" "rclk FF" \
  request answer sum "in all" "out all" "split" "hold in" "hold out"]
foreach macro [lmap cell $keys {get_full_name $cell}] {
  set clock_pin [get_pins $macro/rclk]
  set pins_in [get_pins [list $macro/raddr_in* $macro/ren_in]]
  set pins_out [get_pins $macro/rdata_out*]
  set request [worst max slow -from $heads -to $pins_in]
  set answer [worst max slow -through $pins_out -to $head_data]
  set all_in [worst max slow -to $pins_in]
  set all_out [worst max slow -through $pins_out]
  set hold_in [worst min fast -to $pins_in]
  set hold_out [worst min fast -through $pins_out]
  puts [format "  %-34s %7.1f %7.1f %8s %8s %7.1f %8s %8s %7.1f %8s %8s" $macro \
    [arrival_ps $clock_pin max] [arrival_ps $clock_pin min] $request $answer \
    [expr {$request + $answer}] $all_in $all_out [expr {($all_in + $all_out) / 2.0}] $hold_in $hold_out]
}

# Moving the head registers' clocks trades the same slack, but every other path into or out
# of a head register moves with it: later head clocks take setup from the paths out of them
# and hold from the paths into them.
set head_names [dict create]
foreach cell [concat $heads $keys] {
  dict set head_names [get_full_name $cell] 1
}
set others {}
foreach cell [all_registers -cells] {
  if {![dict exists $head_names [get_full_name $cell]]} {
    lappend others $cell
  }
}
set other_data [get_pins -of_objects $others -filter "direction == input && is_clock == 0"]
puts "\nHead register clocks (ps): min / mean / max arrival [spread $head_clocks max] (slow, late), [spread $head_clocks min] (fast, early)"
puts "  from the heads to other registers: setup [worst max slow -from $heads -to $other_data], hold [worst min fast -from $heads -to $other_data]"
puts "  from other registers to the heads: setup [worst max slow -from $others -to $head_data], hold [worst min fast -from $others -to $head_data]"
puts "  from the heads to the heads:       setup [worst max slow -from $heads -to $head_data], hold [worst min fast -from $heads -to $head_data]"
