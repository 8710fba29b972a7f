# Scan chains stitched after global placement, ordered by location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_total 16

# root clock of a clock net, through clock gates and buffers
proc scan_root_clock {net} {
  global scan_root_of
  set name [$net getName]
  if {[info exists scan_root_of($name)]} {
    return $scan_root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [scan_root_clock [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set root [scan_root_clock [[$inst findITerm A] getNet]]
    }
  }
  set scan_root_of($name) $root
  return $root
}

# scan flops by root clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set domain ""
  if {$clock_net ne "NULL"} {
    set domain [scan_root_clock $clock_net]
  }
  if {$domain ni {clk pclk}} {
    utl::error FLW 730 "Scan flop [$inst getName] is clocked from '$domain', not from clk or pclk"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_total 0
foreach domain [dict keys $domains] {
  incr flop_total [llength [dict get $domains $domain]]
}

# The small pclk domain gets its own chains in proportion to its flops, at least one, and clk
# takes the rest.
set pclk_flops [llength [dict get $domains pclk]]
set pclk_chains [expr {max(1, int(round(double($chain_total) * $pclk_flops / $flop_total)))}]
set domain_chains [dict create clk [expr {$chain_total - $pclk_chains}] pclk $pclk_chains]

# Each domain is cut into horizontal bands of equal flop count, one per chain. A band is walked
# in an odd number of serpentine rows, so its chain enters on the scan_in side and leaves on
# the scan_out side. The row count balances the passes across the band against the zigzag
# within each row.
set chains {}
foreach domain {clk pclk} {
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  set count [dict get $domain_chains $domain]
  set flop_count [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $flop_count / $count}]
    set last [expr {($band + 1) * $flop_count / $count - 1}]
    set members [lrange $flops $first $last]
    set size [llength $members]

    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set rows 1
    set best_cost inf
    for {set trial 1} {$trial <= 31} {incr trial 2} {
      set cost [expr {$trial * double($width) + $size * double($height) / (3.0 * $trial)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set rows $trial
      }
    }

    set order {}
    for {set row 0} {$row < $rows} {incr row} {
      set row_members [lrange $members [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]
      if {$row % 2 == 0} {
        lappend order {*}[lsort -integer -index 1 $row_members]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $row_members]
      }
    }
    lappend chains [list $domain $rows [lmap flop $order {lindex $flop 0}]]
  }
}

# Hook up each chain: scan_in, SI from the previous QN, and a buffer in place of the tie cell
# on scan_out. The walk runs from west to east, so it is reversed where the scan_in pin lies
# east of the scan_out pin.
set scan_enable [$block findNet scan_en]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set lengths {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  lassign [lindex $chains $chain] domain rows flops
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {[[$in_term getBBox] xMin] > [[$out_term getBBox] xMin]} {
    set flops [lreverse $flops]
  }

  # A chain must not end on a synchronizer's first stage, so such a flop trades places with
  # its predecessor. Where the predecessor is a first stage too, the loop carries the moved
  # flop on to the chain's head and leaves the predecessor at the end (run 033's pclk chain);
  # the routed ECO stage 5_9_ports (eco_test_ports.tcl) mends such a chain's end.
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [string match *sync_meta* [[lindex $flops $end] getName]]} {
    set flops [lreplace $flops $end-1 $end [lindex $flops $end] [lindex $flops $end-1]]
    incr end -1
  }

  set previous [$in_term getNet]
  foreach inst $flops {
    [$inst findITerm SE] connect $scan_enable
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }

  # the tie cell that held scan_out low
  set out_net [$out_term getNet]
  set power {}
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 731 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    foreach supply {VDD VSS} {
      dict set power $supply [[$tie findITerm $supply] getNet]
    }
    odb::dbInst_destroy $tie
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  dict for {supply net} $power {
    if {$net ne "NULL"} {
      [$buffer findITerm $supply] connect $net
    }
  }
  set pin [$out_term getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend lengths [llength $flops]
  puts [format "Scan chain %2d: %s, %4d flops in %d rows, from %s to %s" $chain $domain [llength $flops] $rows \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

puts "Scan chains: $chain_total stitched, $flop_total flops, [dict get $domain_chains clk] on clk and $pclk_chains on pclk, lengths [lsort -unique -integer $lengths]"
