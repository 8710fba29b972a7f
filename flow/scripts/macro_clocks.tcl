# Macro clock gates moved to their own tap on the clock trunk
# The tree builder treats every clock gate as a sink of its own tree and balances the gate's
# input to the deepest branch below any gate. A macro gate has nothing below it, so its
# branch gets a chain of delay buffers that put the macro pins behind the flops. Each macro
# gate is therefore moved to the buffer output of the ungated trunk whose latency, plus the
# gate's own delay, comes nearest a target latency. Only buffers within 50 um of the gate are
# taken, because a tap further away adds more wire delay than it saves, and buffers left
# without a load are removed.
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

proc worst_setup_slack {pins} {
  set path [lindex [find_timing_paths -path_delay max {*}$pins -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# nets of the ungated part of the clk tree, from the port through buffers only
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# targets: gate name -> latency in seconds
proc move_macro_gates {targets} {
  set block [ord::get_db_block]
  set reach [expr {50 * [$block getDbUnitsPerMicron]}]
  set trunk [clock_trunk_nets]
  set moved 0
  set chain_buffers {}
  dict for {gate_name target} $targets {
    set gate [$block findInst $gate_name]
    set gate_delay [expr {[rise_arrival "$gate_name/GCLK"] - [rise_arrival "$gate_name/CLK"]}]
    lassign [$gate getLocation] gate_x gate_y

    set current [[$gate findITerm CLK] getNet]
    set best $current
    set best_error [expr {abs([rise_arrival "$gate_name/CLK"] + $gate_delay - $target)}]
    set net $current
    while {1} {
      set buffer [net_driver $net]
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      lappend chain_buffers $buffer
      set net [[$buffer findITerm A] getNet]
    }
    foreach net $trunk {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
        continue
      }
      set error [expr {abs([rise_arrival "[$driver getName]/Y"] + $gate_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    # The tap's own arrival leaves out the new wire and load, so a move that ends further
    # from the target is taken back.
    if {$best ne $current} {
      set before [expr {abs([rise_arrival "$gate_name/GCLK"] - $target)}]
      [$gate findITerm CLK] connect $best
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      if {abs([rise_arrival "$gate_name/GCLK"] - $target) < $before} {
        incr moved
      } else {
        [$gate findITerm CLK] connect $current
        estimate_parasitics -placement
        sta::worst_slack_cmd max
      }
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
}

proc report_macro_gates {} {
  foreach gate_name $::macro_clock_gates {
    puts [format "Macro clocks: %-45s %.1f ps" $gate_name [expr {1e12 * [rise_arrival "$gate_name/GCLK"]}]]
  }
}

# First move: every macro gate to the mean flop latency, the relation that placement assumed
# with ideal clocks.
proc macro_clocks_to_mean {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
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
  set mean [expr {$total / $count}]
  puts [format "Macro clocks: mean flop latency %.1f ps" [expr {1e12 * $mean}]]

  set targets [dict create]
  foreach gate_name $::macro_clock_gates {
    dict set targets $gate_name $mean
  }
  move_macro_gates $targets
  report_macro_gates
}

# Second move: each read clock earlier by half the difference between the slack of the
# address into its macro and the slack of the data out of it, so that both sides of the macro
# share what is left. Write clocks have no path out and stay where they are.
proc macro_read_clocks_to_slack {} {
  estimate_parasitics -placement
  set targets [dict create]
  foreach gate_name $::macro_clock_gates {
    set gate [[ord::get_db_block] findInst $gate_name]
    set macro ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "rclk"} {
        set macro [[$iterm getInst] getName]
      }
    }
    if {$macro eq ""} {
      continue
    }
    # database names escape the brackets of the hierarchy, and the timer's patterns don't
    set macro [string map {\\ ""} $macro]
    set slack_out [worst_setup_slack [list -through [get_pins $macro/rdata_out*]]]
    set slack_in [worst_setup_slack [list -to [get_pins [list $macro/raddr_in* $macro/ren_in]]]]
    if {$slack_out eq "" || $slack_in eq ""} {
      continue
    }
    # slacks come in ps, arrivals in seconds
    set shift [expr {1e-12 * ($slack_in - $slack_out) / 2}]
    if {$shift > 0} {
      dict set targets $gate_name [expr {[rise_arrival "$gate_name/GCLK"] - $shift}]
    }
    puts [format "Macro clocks: %s data out %.1f ps, address in %.1f ps" $macro $slack_out $slack_in]
  }
  move_macro_gates $targets
  report_macro_gates
}
