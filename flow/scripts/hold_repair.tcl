# Hold repair in rounds
# repair_timing -hold can stall on an endpoint that it cannot mend without a setup miss, such
# as a macro address whose short path shares its last gates with a long one, and then goes on
# adding buffers elsewhere that change nothing (about 4,000 after the tree in run 015). Each
# round may add buffers up to 1% of the instances, and the rounds stop once one of them
# leaves the worst hold slack and the total unchanged, or at the given share in all.
proc repair_hold_in_rounds {margin max_percent} {
  set rounds [expr {int(ceil($max_percent))}]
  set worst [sta::worst_slack_cmd min]
  set total [sta::total_negative_slack_cmd min]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 1 -verbose} message]} {
      utl::info FLW 760 "Hold repair round $round stopped: $message"
    }
    set new_worst [sta::worst_slack_cmd min]
    set new_total [sta::total_negative_slack_cmd min]
    utl::info FLW 761 [format "Hold round %d: worst %.1f ps, total %.1f ps" $round \
      [expr {$new_worst * 1e12}] [expr {$new_total * 1e12}]]
    set gained [expr {$new_worst - $worst > 0.5e-12 || $new_total - $total > 0.02 * abs($total) + 1e-12}]
    set worst $new_worst
    set total $new_total
    if {$worst >= $margin * 1e-12 || !$gained} {
      break
    }
  }
}
