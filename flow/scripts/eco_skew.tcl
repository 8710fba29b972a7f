# Skew ECO on the routed database: the setup endpoints still under ECO_SKEW_TARGET after the
# second SLVT swap get their clocks moved, since what is left of them is SLVT already.
#
# A register that launches into such endpoints takes its clock from higher up its own branch
# of the tree (never past a clock gate, so it stays behind the same enable); a key macro
# that launches them takes its read gate's clock from higher up. Each moves by the smallest
# tap that reaches the target, within what the setup of the paths into it and the hold at
# the fast corner of the paths out of it allow beyond ECO_SKEW_MARGIN. The touched clock nets
# are routed again as in the read-clock ECO, and the database is written as ECO_SKEW_OUTPUT.
# ECO_SKEW_TRIAL=1 stops before routing.
#
# The stage runs in two rounds, each on its own extraction. The estimate leaves out the
# wire and pin that a moved register adds to its new net: in run 022 the first round moved
# resolver[0].u_resolver.slot_a_held[4]_reg onto the net that drives its leaf buffer, which
# came about 5 ps later for the registers left on the leaf, and slot_b_held[4] then read
# -2.0 ps after extraction.
#
# Run 020 left 13 endpoints under 0 ps: 11 launched by one resolver slot register whose
# clock came 28 ps after the node heads' (its branch passes three of the tree's delay
# buffers), and two by a key macro's read data. A buffer in front of a capture register's
# clock, tried on run 020 for the macro's two, left 6.0 ps of hold at the fast corner on the
# timer's estimate, under the margin, and the read gate's move needs no new cell.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

set block [ord::get_db_block]
set target $::env(ECO_SKEW_TARGET)
set margin $::env(ECO_SKEW_MARGIN)
source [file join [file dirname [info script]] clock_queries.tcl]

# worst hold slack in ps at the fast corner of the paths that the arguments select
proc worst_hold_ps {args} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes fast {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [get_property $path_end slack]
}

proc data_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
}

proc out_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc is_register {cell} {
  return [expr {![[[find_inst [get_full_name $cell]] getMaster] isBlock] &&
                [llength [get_pins -of_objects $cell -filter "is_clock"]] == 1}]
}

# What moves a launch's clock: for a register its clock pin, with its data inputs and
# outputs; for a key macro the clock pin of its read gate, with the read address and enable
# and the read data. Empty when neither applies.
proc launch_handle {cell} {
  set name [get_full_name $cell]
  if {[is_register $cell]} {
    return [list [[find_inst $name] findITerm CLK] [data_pins $cell] [out_pins $cell]]
  }
  set inst [find_inst $name]
  set rclk [$inst findITerm rclk]
  if {$rclk eq "NULL" || [$rclk getNet] eq "NULL"} {
    return {}
  }
  set gate [driver_of [$rclk getNet]]
  if {$gate eq "NULL" || ![regexp {^ICG} [[[$gate getInst] getMaster] getName]]} {
    return {}
  }
  return [list [[$gate getInst] findITerm CLK] [get_pins [list $name/raddr_in* $name/ren_in]] \
    [get_pins $name/rdata_out*]]
}

# The timer's path objects do not outlive the next search, so the rows are read first.
proc failing_rows {} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $::target \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
  }
  return $rows
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set rows [failing_rows]
puts "Setup endpoints under $target ps at the slow corner: [llength $rows]"

clock_edit_begin
set touched [dict create]
set moves 0

# launches, each once, at the worst slack it launches
set launches [dict create]
foreach row $rows {
  lassign $row end_name start_name slack
  if {[catch {get_cells -of_objects [get_pins $start_name]} launch] || $launch eq "" ||
      [launch_handle $launch] eq {}} {
    continue
  }
  set name [get_full_name $launch]
  if {![dict exists $launches $name] || $slack < [dict get $launches $name]} {
    dict set launches $name $slack
  }
}
foreach {name slack} $launches {
  lassign [launch_handle [get_cells $name]] clock_pin pins_in pins_out
  set need [expr {$target - $slack}]
  set room_setup [expr {[worst_ps -to $pins_in] - $margin}]
  set room_hold [expr {[worst_hold_ps -through $pins_out] - $margin}]
  set inst [$clock_pin getInst]
  set arrival [arrival_ps $clock_pin]
  set arrival_fast [pin_arrival_ps [timer_pin $clock_pin] min]
  set leaf [driver_of [$clock_pin getNet]]
  set distance [expr {max(1.0, [distance_um $inst [$leaf getInst]])}]
  set wire_per_um [expr {($arrival - [arrival_ps $leaf]) / $distance}]
  set wire_per_um_fast [expr {($arrival_fast - [pin_arrival_ps [timer_pin $leaf] min]) / $distance}]
  puts [format "Launch %s (clock pin of %s): worst %.1f ps, needs %.1f ps; room %.1f ps (setup in), %.1f ps (hold out)" \
    $name [[$clock_pin getInst] getName] $slack $need $room_setup $room_hold]

  # taps up the branch, through buffers only
  set chosen {}
  set net [$clock_pin getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set tap [driver_of $net]
    if {$tap eq "NULL"} {
      break
    }
    set distance [distance_um $inst [$tap getInst]]
    set gain [expr {$arrival - [arrival_ps $tap] - $wire_per_um * $distance}]
    set gain_fast [expr {$arrival_fast - [pin_arrival_ps [timer_pin $tap] min] - $wire_per_um_fast * $distance}]
    puts [format "  tap %s: %.1f ps earlier at slow, %.1f ps at fast" [$net getName] $gain $gain_fast]
    if {$gain > $room_setup || $gain_fast > $room_hold} {
      break
    }
    set chosen [list $net $gain $gain_fast]
    if {$gain >= $need} {
      break
    }
  }
  if {$chosen eq {} || [lindex $chosen 1] < 5.0} {
    puts "  no tap gives 5 ps within the room"
    continue
  }
  lassign $chosen best_net gain gain_fast
  puts [format "  clock from %s to %s, estimated %.1f ps earlier at slow, %.1f ps at fast" \
    [[$clock_pin getNet] getName] [$best_net getName] $gain $gain_fast]
  dict set touched [$clock_pin getNet] 1
  dict set touched $best_net 1
  $clock_pin disconnect
  $clock_pin connect $best_net
  incr moves
}
puts "Launch clocks moved: $moves"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(ECO_SKEW_TRIAL)] && $::env(ECO_SKEW_TRIAL)} {
  puts "Trial: stopped before routing, nothing written."
  exit
}
clock_edit_end $touched $moves $::env(ECO_SKEW_OUTPUT)
