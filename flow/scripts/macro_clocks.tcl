# Macro clock gates moved up their own branch, to the flops' latency
# The tree builder treats every clock gate as a sink of its own tree and balances the gate's
# input to the deepest branch below any gate. A macro gate has nothing below it, so its
# branch got a chain of delay buffers that put the macro pins 70 ps behind the mean flop.
# Each macro gate is therefore moved up its branch to the buffer output whose latency, plus
# the gate's own delay, comes nearest the mean flop latency at the slow corner, which is
# the relation that placement assumed with ideal clocks. Only buffers within 25 um of the
# gate are taken, because a tap further away adds more wire delay than it saves, and
# buffers left without a load are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {25 * $dbu}]

proc rise_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# mean flop latency on clk
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock"] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [rise_arrival [get_full_name $pin]]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set target [expr {$total / $count}]
puts [format "Macro clocks: mean flop latency %.1f ps" [expr {1e12 * $target}]]

set moved 0
set chain_buffers {}
foreach gate_name $::macro_clock_gates {
  set gate [$block findInst $gate_name]
  set gate_delay [expr {[rise_arrival "$gate_name/GCLK"] - [rise_arrival "$gate_name/CLK"]}]

  # the branch above the gate, buffer by buffer, up to the first gate or the port
  set best [[$gate findITerm CLK] getNet]
  set best_error [expr {abs([rise_arrival "$gate_name/CLK"] + $gate_delay - $target)}]
  set net $best
  while {1} {
    set buffer [net_driver $net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    lappend chain_buffers $buffer
    set net [[$buffer findITerm A] getNet]
    set upstream [net_driver $net]
    if {$upstream eq ""} {
      break
    }
    set distance [expr {abs([lindex [$upstream getLocation] 0] - [lindex [$gate getLocation] 0]) \
      + abs([lindex [$upstream getLocation] 1] - [lindex [$gate getLocation] 1])}]
    if {$distance > $reach} {
      break
    }
    set pin_name "[$upstream getName]/[expr {[string match ICG* [[$upstream getMaster] getName]] ? "GCLK" : "Y"}]"
    set error [expr {abs([rise_arrival $pin_name] + $gate_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [[$gate findITerm CLK] getNet]} {
    [$gate findITerm CLK] connect $best
    incr moved
  }
}

# buffers of those branches that now drive nothing, from the leaves up
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach buffer [lsort -unique $chain_buffers] {
    if {[lsearch -exact $chain_buffers $buffer] < 0} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      set chain_buffers [lsearch -all -inline -not -exact $chain_buffers $buffer]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
}

estimate_parasitics -placement
sta::worst_slack_cmd max
puts "Macro clocks: $moved gates moved up their branch, $removed buffers removed"
foreach gate_name $::macro_clock_gates {
  puts [format "Macro clocks: %-45s %.1f ps" $gate_name [expr {1e12 * [rise_arrival "$gate_name/GCLK"]}]]
}
