# Cell boxes by unit and the worst setup path, for the placement picture
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PICTURE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
read_spef -corner slow $::env(PICTURE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {rect} {
  global dbu
  return [format "%.3f,%.3f,%.3f,%.3f" [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

# Nodes 0 to 7 are level 1, 8 to 11 level 2, 12 and 13 level 3 and 14 the root.
proc node_class {node} {
  if {$node < 8} {
    return node1
  } elseif {$node < 12} {
    return node2
  } elseif {$node < 14} {
    return node3
  }
  return root
}

# Flattening names a register that drives a submodule port after the net or the port, so
# some registers carry the name of the unit they feed. The input unit's write registers are
# group[g]...wdata and the upper nodes' head slots are tie_slot_l and tie_slot_r.
set name_classes {
  {^u_input\.}                                                         input
  {^(accept_run|input_busy)}                                           input
  {^group\[\d+\]\.(lane\[\d+\]\.)?u_\w+\.wdata}                        input
  {^u_runbuf\.}                                                        runbuf
  {^(leaf_data|run_full|credit_run)}                                   runbuf
  {^n1\[\d+\]\.u_node\.u_fifo_[lr]\.}                                  fifo1
  {^upper\[\d+\]\.u_node\.u_fifo_[lr]\.}                               fifo_upper
  {^n1\[}                                                              node1
  {^resolver\[0\]\.}                                                   resolver0
  {^resolver\[1\]\.}                                                   resolver1
  {^u_tie_arbiter\.}                                                   arbiter
  {^(u_output\.|output_full)}                                          output
  {^(u_regs|u_apb|u_core_reset|u_apb_reset|u_gate_control)\.}          regs
  {^(apb_|pslverr|runs_active|core_ready)}                             regs
  {^(clkbuf|delaybuf|clkload)}                                         clock_buffer
  {^(hold|place|rebuffer|wire|load_slew|clone|input|output|split)\d+$} repair
  {^scan_out_buffer}                                                   repair
  {^_\d+_(_\d+)?$}                                                     unnamed
}

# classes by name
set classes [dict create]
set cells {}
set macros {}
set unmatched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set class ""
  if {[string match ICG* [$master getName]]} {
    set class clock_gate
  } elseif {[string match TIE* [$master getName]]} {
    set class repair
  } elseif {[regexp {^upper\[(\d+)\]\.} $name -> node] && ![string match *.u_fifo_* $name]} {
    set class [node_class $node]
  } elseif {[regexp {^tie_slot_[lr]\[(\d+)\]_reg} $name -> bit]} {
    set class [node_class [expr {$bit / 8}]]
  } else {
    foreach {pattern name_class} $name_classes {
      if {[regexp $pattern $name]} {
        set class $name_class
        break
      }
    }
  }
  if {$class eq ""} {
    incr unmatched
    set class unnamed
  }
  dict set classes $inst $class
  lappend cells $inst
}
puts "Cells [llength $cells], macros [llength $macros], names outside the patterns $unmatched"

# Neighbours of every cell without a unit, through signal nets of up to 16 pins. Clock pins
# are left out and clock cells carry no unit, because the tree reaches every unit.
set unit_free {unnamed repair}
set neighbours [dict create]
foreach inst $cells {
  if {[dict get $classes $inst] ni $unit_free} {
    continue
  }
  set adjacent {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 16} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $classes $other_inst]} {
        lappend adjacent $other_inst
      }
    }
  }
  dict set neighbours $inst $adjacent
}

# Units spread into the unnamed and repair cells one net further each round, by majority of
# the neighbours already known. Repair cells pass a unit on but are still drawn as repair.
set units [dict create]
dict for {inst class} $classes {
  if {$class ni $unit_free && $class ni {clock_gate clock_buffer}} {
    dict set units $inst $class
  }
}
for {set round 1} {$round <= 12} {incr round} {
  set found [dict create]
  dict for {inst adjacent} $neighbours {
    if {[dict exists $units $inst]} {
      continue
    }
    set votes [dict create]
    foreach other $adjacent {
      if {[dict exists $units $other]} {
        dict incr votes [dict get $units $other]
      }
    }
    if {[dict size $votes] > 0} {
      dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  set units [dict merge $units $found]
  puts "Round $round: [dict size $found] cells take the unit of their neighbours"
}

set unplaced 0
dict for {inst class} $classes {
  if {$class eq "unnamed"} {
    if {[dict exists $units $inst]} {
      dict set classes $inst [dict get $units $inst]
    } else {
      incr unplaced
    }
  }
}
puts "Unnamed cells left without a unit: $unplaced"

# worst setup path at the slow corner
set path_end [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set slack [get_property $path_end slack]
set points [get_property $path_end points]
set start [get_full_name [get_property [lindex $points 0] pin]]
set end [get_full_name [get_property [lindex $points end] pin]]
puts [format "Worst setup slack at slow: %.1f ps, from %s to %s, %d points" $slack $start $end [llength $points]]

# dump
set dump [open $::env(PICTURE_DUMP) w]
puts $dump "kind,name,x0,y0,x1,y1"
puts $dump "die,[$block getName],[microns [$block getDieArea]]"
puts $dump "core,[$block getName],[microns [$block getCoreArea]]"
foreach inst $macros {
  puts $dump "macro,[string map {\\ {}} [$inst getName]],[microns [$inst getBBox]]"
}
foreach inst $cells {
  puts $dump "cell,[dict get $classes $inst],[microns [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    puts $dump "port,[$bterm getName],[microns [$bterm getBBox]]"
  }
}
puts $dump [format "slack,%.1f,%s,%s,," $slack $start $end]
foreach point $points {
  set pin [get_property $point pin]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm $name] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  puts $dump "point,$name,[microns $box]"
}
close $dump
puts "Picture data: $::env(PICTURE_DUMP)"
