# Slack on the node nets that revision B gates, and the delay of one added gate there
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]
set slow [sta::find_scene slow]

# node n is n1[n] below 8 and upper[n] above, and feeds node 8 + n/2 on its left when n is even
proc node_prefix {node} {
  return [expr {$node < 8 ? "n1\[$node\].u_node." : "upper\[$node\].u_node."}]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|fakeregfile)} $master]
}

# node of a register, by name. The upper nodes' head slot bits carry the names of the
# top-level tie_slot buses, eight bits a node. The registered full flags that a node's
# decide reads are named after whichever node synthesis put them in, so they belong to none.
proc node_of {name} {
  if {[regexp {(full_[lr]|out_full|parent_full)_reg$} $name]} {
    return ""
  }
  if {[regexp {^(n1|upper)\[([0-9]+)\]\.} $name -> level index]} {
    return $index
  }
  if {[regexp {^tie_slot_[lr]\[([0-9]+)\]_reg} $name -> bit]} {
    return [expr {$bit / 8}]
  }
  return ""
}

# nets reached from the outputs of the given instances through logic only
proc forward_cone {insts} {
  set cone [dict create]
  set frontier {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set name [$net getName]
      if {[dict exists $cone $name]} {
        continue
      }
      dict set cone $name 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_register [[$load getMaster] getName]]} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Sources that a node's own request and win terms never see: the arbiter, the resolvers and
# the output unit (the tie answer and the root's parent), every register of the other
# nodes, and each node's FIFO storage and pointers.
set shared {}
set node_registers [dict create]
set node_storage [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_register $master] || [string match fakeregfile* $master]} {
    continue
  }
  set name [$inst getName]
  regsub -all {\\} $name {} name
  set node [node_of $name]
  if {$node ne ""} {
    dict lappend node_registers $node $inst
    if {[regexp {\.(body|read_pointer|write_pointer)} $name]} {
      dict lappend node_storage $node $inst
    }
  } elseif {[regexp {^(u_tie_arbiter|resolver|u_output)} $name]} {
    lappend shared $inst
  }
}
set shared_cone [forward_cone $shared]
set node_cone [dict create]
set storage_cone [dict create]
dict for {node insts} $node_registers {
  dict set node_cone $node [forward_cone $insts]
  dict set storage_cone $node [forward_cone [dict get $node_storage $node]]
}
puts "Cones: shared [dict size $shared_cone] nets"

proc own_only {node net_name} {
  if {[dict exists $::shared_cone $net_name] || [dict exists [dict get $::storage_cone $node] $net_name]} {
    return 0
  }
  dict for {other cone} $::node_cone {
    if {$other != $node && [dict exists $cone $net_name]} {
      return 0
    }
  }
  return 1
}

# The last net on the path that depends on the node's own registers alone is where the
# node's term leaves it, and where revision B puts its gate.
proc cut_point {path_end node} {
  set cut ""
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && [own_only $node [$db_net getName]]} {
        set cut [list $pin $previous]
      }
    }
    set previous $pin
  }
  return $cut
}

proc worst_path {args} {
  return [lindex [find_timing_paths -path_delay max -scenes slow {*}$args -group_path_count 1] 0]
}

set keys [get_cells {group*.lane*.u_key.u_macro}]
set address [get_pins -of_objects $keys -filter "name =~ raddr_in* || name == ren_in"]

# one row per node and term: the cut net, its driver and load, and the slacks
set cuts {}
for {set node 0} {$node < 15} {incr node} {
  set prefix [node_prefix $node]
  set ranks {}
  foreach side {l r} {
    foreach cell [get_cells "${prefix}head_${side}*_reg"] {
      regexp {\[([0-9]+)\]_reg$} [get_full_name $cell] -> bit
      if {$bit <= 36} {
        lappend ranks $cell
      }
    }
  }

  # left side of this node and the parent FIFO that it pushes into
  set left [get_cells "${prefix}head_l*_reg ${prefix}u_fifo_l.*"]
  set low [expr {8 * $node}]
  foreach cell [get_cells tie_slot_l*_reg] {
    regexp {\[([0-9]+)\]_reg$} [get_full_name $cell] -> bit
    if {$bit >= $low && $bit < $low + 8} {
      lappend left $cell
    }
  }
  if {$node < 14} {
    set parent [expr {8 + $node / 2}]
    set side [expr {$node % 2 ? "r" : "l"}]
    set parent_prefix [node_prefix $parent]
    set pushed [get_cells "${parent_prefix}head_${side}*_reg ${parent_prefix}u_fifo_${side}.*"]
  } else {
    set pushed [get_cells u_output.entry_*_reg]
  }

  # A search frees the paths of the one before, so each path is cut before the next.
  foreach term {request win} endpoints [list $address [concat $left $pushed]] {
    set path_end [worst_path -from $ranks -to $endpoints]
    if {$path_end eq ""} {
      puts "Node $node $term: no path"
      continue
    }
    lappend cuts [list $node $term [get_property $path_end slack] {*}[cut_point $path_end $node]]
  }
}

# Each term gets a gate between its driver and the loads it drives now: AND2 on the request
# and OR2 on the win, with the early shortcut on the other input. We time the stage as it
# is and as it would be on probe cells of their own, both fed from a new port with the slew
# at the real driver's input. One probe drives the real net's capacitance, the other drives
# the new gate over 0.2 fF of wire and the gate drives that capacitance. The extracted
# wire stays with the real net, so the probes see it as a lump on both sides.
set short_wire 0.2
set probes [dict create]
set index 0

proc probe_port {slew} {
  global block index
  incr index
  set net [odb::dbNet_create $block probe_in_$index]
  set bterm [odb::dbBTerm_create $net probe_in_$index]
  $bterm setIoType INPUT
  set_input_delay 0 -clock clk [get_ports probe_in_$index]
  set_input_transition $slew [get_ports probe_in_$index]
  return $net
}

proc probe_cell {master input output in_net cap} {
  global block index
  incr index
  set out_net [odb::dbNet_create $block probe_out_$index]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] probe_$index]
  [$inst findITerm $input] connect $in_net
  [$inst findITerm $output] connect $out_net
  set_load $cap [get_nets probe_out_$index]
  return [list $inst $out_net]
}

foreach cut $cuts {
  lassign $cut node term slack driver_pin input_pin
  if {$driver_pin eq ""} {
    continue
  }
  set load [expr {1e15 * [[get_nets -of_objects $driver_pin] capacitance $slow max]}]
  set driver_master [get_property [get_cells -of_objects $driver_pin] ref_name]
  set driver_in [get_property $input_pin lib_pin_name]
  set driver_out [get_property $driver_pin lib_pin_name]
  set slew_in [get_property $input_pin slew_max]
  set gate_master [expr {$term eq "request" ? "AND2x2_ASAP7_75t_SL" : "OR2x2_ASAP7_75t_SL"}]

  lassign [probe_cell $driver_master $driver_in $driver_out [probe_port $slew_in] $load] now
  lassign [probe_cell $driver_master $driver_in $driver_out [probe_port $slew_in] $short_wire] driver net
  lassign [probe_cell $gate_master A Y $net $load] gate
  dict set probes "$node $term" [list "[$now getName]/$driver_out" "[$gate getName]/Y"]
}

proc arrival_max {pin_name} {
  set arrival 0
  foreach rf {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] $rf max]
    if {$path ne "NULL"} {
      set arrival [expr {max($arrival, 1e12 * [$path arrival])}]
    }
  }
  return $arrival
}

puts "\nRevision B terms at the slow corner with extracted parasitics (ps, fF)"
puts [format "  %4s %-8s %7s %7s  %-12s %-22s %7s %5s %6s %6s %6s %6s %7s" node term path through \
  net driver arrival load slew now gated cost after]
set worst_after [dict create request 1e9 win 1e9]
foreach cut $cuts {
  lassign $cut node term slack driver_pin input_pin
  if {$driver_pin eq ""} {
    puts [format "  %4d %-8s %7.1f  no net of the node's own found" $node $term $slack]
    continue
  }
  set net [get_nets -of_objects $driver_pin]
  set through [get_property [worst_path -through $net] slack]
  lassign [dict get $probes "$node $term"] now_pin gated_pin
  set now [arrival_max $now_pin]
  set gated [arrival_max $gated_pin]
  set cost [expr {$gated - $now}]
  set after [expr {$through - $cost}]
  dict set worst_after $term [expr {min([dict get $worst_after $term], $after)}]
  puts [format "  %4d %-8s %7.1f %7.1f  %-12s %-22s %7.1f %5.1f %6.1f %6.1f %6.1f %6.1f %7.1f" $node $term \
    $slack $through [get_full_name $net] [get_property [get_cells -of_objects $driver_pin] ref_name] \
    [arrival_max [get_full_name $driver_pin]] [expr {1e15 * [$net capacitance $slow max]}] \
    [get_property $driver_pin slew_max] $now $gated $cost $after]
}
puts "\nWorst slack after the added gate: request [format %.1f [dict get $worst_after request]] ps, win [format %.1f [dict get $worst_after win]] ps"
