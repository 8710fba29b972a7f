# Clock ECO on the routed database: earlier read clocks for the key macros whose answer half
# of the tie loop is short.
#
# The tie loop runs from the node heads through the resolver request into a key macro's read
# address (request half), and from the macro's read data through the resolver compare back
# into a node head (answer half). Each key macro's read clock comes from its own read gate,
# so the gate can take its clock from a tree net higher up, which moves the macro's read
# clock earlier: the answer half gains what the request half gives. For each key macro with
# less than ECO_READ_CLOCK_MARGIN on its answer half, the gate moves to the tree net whose
# estimated gain is nearest half the difference of the halves. The request half counts every
# path into the address and read enable pins, the output unit's key reads too, and the move
# must leave the request half at least ECO_READ_CLOCK_MARGIN or at least what the answer half
# keeps.
#
# Only clock wires change: no cell is added or moved. The touched clock nets are routed again
# (global route, then detailed route). The stage runs after the SLVT ECO, whose swaps keep
# every wire, on the parasitics extracted before it: before the swaps the request half of
# group 0's key macros had only 16 ps (run 020). Its detailed routing stops after its first
# iterations (ECO_ROUTE_END_ITERATION): the router keeps about 2,660 spacing markers on M1 and
# M2 when it routes this routed database again, edited or not, and sign-off's routing and DRC
# checks passed on the result (run 020).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

set block [ord::get_db_block]
set margin $::env(ECO_READ_CLOCK_MARGIN)

source [file join [file dirname [info script]] clock_queries.tcl]

clock_edit_begin
set touched [dict create]
set moves 0
foreach macro [get_cells {group*.lane*.u_key.u_macro}] {
  set name [get_full_name $macro]
  set request [worst_ps -to [get_pins [list $name/raddr_in* $name/ren_in]]]
  set answer [worst_ps -through [get_pins $name/rdata_out*]]
  set split [expr {($request - $answer) / 2.0}]
  puts [format "Key macro %s: request %.1f ps, answer %.1f ps, half the difference %.1f ps" \
    $name $request $answer $split]
  if {$answer >= $margin || $split < 5.0} {
    continue
  }

  # the read gate and the wire delay per um of its present clock net
  set rclk_net [[find_inst $name] findITerm rclk]
  set gate [[driver_of [$rclk_net getNet]] getInst]
  set clock_pin [$gate findITerm CLK]
  set arrival [arrival_ps $clock_pin]
  set leaf [driver_of [$clock_pin getNet]]
  set wire_per_um [expr {($arrival - [arrival_ps $leaf]) / max(1.0, [distance_um $gate [$leaf getInst]])}]

  # taps up the chain of tree buffers, each with its estimated gain
  set floor [expr {min($margin, $answer + $split)}]
  set best_net NULL
  set best_gain 0.0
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
    set gain [expr {$arrival - [arrival_ps $tap] - $wire_per_um * [distance_um $gate [$tap getInst]]}]
    if {$request - $gain < $floor} {
      break
    }
    if {abs($gain - $split) < abs($best_gain - $split)} {
      set best_net $net
      set best_gain $gain
    }
  }
  if {$best_net eq "NULL" || $best_gain < 5.0} {
    puts "  no tap gives a gain between 5 ps and what the request half can give"
    continue
  }
  puts [format "  %s: clock from %s to %s, estimated %.1f ps earlier" [$gate getName] \
    [[$clock_pin getNet] getName] [$best_net getName] $best_gain]
  dict set touched [$clock_pin getNet] 1
  dict set touched $best_net 1
  $clock_pin disconnect
  $clock_pin connect $best_net
  incr moves
}
puts "Read gates moved: $moves"

clock_edit_end $touched $moves 5_5_clock
