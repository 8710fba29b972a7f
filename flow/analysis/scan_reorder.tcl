# Scan chains reordered along the leaf nets of the built clock tree
# Stitching by placement comes before the tree, so most chain neighbours hang on different
# leaves, and their skew puts nearly every scan input inside the hold margin.
set block [ord::get_db_block]

# the flop or port behind a net, through buffers and inverters
proc scan_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      return [scan_source [[$inst findITerm A] getNet]]
    }
    return [list other $inst]
  }
  return [list none ""]
}

# flops of a chain from scan_in to scan_out, traced back from scan_out
proc scan_chain_flops {chain} {
  set block [ord::get_db_block]
  lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source
  set flops {}
  set seen [dict create]
  while {$kind eq "flop"} {
    if {[dict exists $seen $source]} {
      utl::error FLW 732 "Scan chain $chain runs in a loop through [$source getName]"
    }
    dict set seen $source 1
    lappend flops $source
    set net [[$source findITerm SI] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 733 "Scan chain $chain stops at [$source getName], whose SI is unconnected"
    }
    lassign [scan_source $net] kind source
  }
  set reached [expr {$source eq "" ? "nothing" : [$source getName]}]
  if {$kind ne "port" || $reached ne "scan_in\[$chain\]"} {
    utl::error FLW 734 "Scan chain $chain traces back from scan_out to $kind $reached, not to scan_in\[$chain\]"
  }
  return [lreverse $flops]
}

proc scan_leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops $i-1] findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

proc scan_wire_length {flops} {
  set length 0
  set previous ""
  foreach inst $flops {
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$previous ne ""} {
      incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Every chain must run from its scan_in to its scan_out through exactly the flops that it held
# before the reorder.
proc scan_chains_check {members} {
  set flops 0
  dict for {chain names} $members {
    set traced [lsort [lmap inst [scan_chain_flops $chain] {$inst getName}]]
    if {$traced ne [lsort $names]} {
      utl::error FLW 735 "Scan chain $chain holds [llength $traced] flops after the reorder, not the [llength $names] that it held"
    }
    incr flops [llength $traced]
  }
  utl::info FLW 736 "Scan reorder check: [dict size $members] chains, each one path from scan_in to scan_out over its own $flops flops"
}

# present chains, one per scan_in port
set chain_total 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr chain_total
  }
}
set scan_chain_members [dict create]
set orders {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set flops [scan_chain_flops $chain]
  dict set scan_chain_members $chain [lmap inst $flops {$inst getName}]

  # Only the first flop may take its scan input through buffers (from the scan_in pin). A
  # buffer between two flops would be left without a load by the reorder, so it stops here.
  foreach inst [lrange $flops 1 end] {
    set driver ""
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {![string match SDFH* [[$driver getMaster] getName]]} {
      utl::error FLW 737 "Scan input of [$inst getName] is driven by [$driver getName], not by its neighbour's QN"
    }
  }

  # Flops grouped by the net on their CLK pin, the groups in the order of their first flop, so
  # the chain keeps its coarse path. A group keeps its present order.
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set order [concat {*}[dict values $groups]]

  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *sync_meta* [[lindex $order $end] getName]]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    incr end -1
  }
  lappend orders [list $chain $flops $order [dict size $groups]]
}

# reconnect: SI from the previous QN, scan_out's driver from the last QN
set total_before 0
set total_after 0
set length_before 0.0
set length_after 0.0
foreach entry $orders {
  lassign $entry chain flops order leaves
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the input of the last stage before scan_out, which hangs on the old last flop's QN
  set tail ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$tail eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input [$driver findITerm A]
    if {[$input getNet] eq [[[lindex $flops end] findITerm QN] getNet]} {
      set tail $input
    }
    set net [$input getNet]
  }
  $tail disconnect
  $tail connect $previous

  set before [scan_leaf_changes $flops]
  set after [scan_leaf_changes $order]
  set wire_before [scan_wire_length $flops]
  set wire_after [scan_wire_length $order]
  incr total_before $before
  incr total_after $after
  set length_before [expr {$length_before + $wire_before}]
  set length_after [expr {$length_after + $wire_after}]
  puts [format "Scan reorder chain %2d: %4d flops on %3d leaf nets, leaf changes %4d -> %4d, wire %7.1f -> %7.1f um (%+.1f)" \
    $chain [llength $order] $leaves $before $after $wire_before $wire_after [expr {$wire_after - $wire_before}]]
}
puts [format "Scan reorder: leaf changes %d -> %d, wire %.1f -> %.1f um (%+.1f)" $total_before $total_after \
  $length_before $length_after [expr {$length_after - $length_before}]]

scan_chains_check $scan_chain_members
