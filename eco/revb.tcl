# Revision B layout ECO on revision A's routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design reva_final.odb reva_final.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set eco_limit 800

# The database escapes brackets in instance names, so queries go through this helper.
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 801 "No instance $name in the start database."
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 802 "No master $name."
  }
  return $found
}

# nets reached from a net through buffers and inverters, each with its parity
proc buffer_tree {root} {
  set tree [dict create $root 0]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV)} $name -> kind]} {
        continue
      }
      set output [pin_net $inst Y]
      if {$output eq "NULL" || [dict exists $tree $output]} {
        continue
      }
      set parity [dict get $tree $net]
      if {[string match *INV $kind]} {
        set parity [expr {1 - $parity}]
      }
      dict set tree $output $parity
      lappend pending $output
    }
  }
  return $tree
}

# Each new cell starts at the centre of the cells that drive it, and the legalizer then
# finds it a free site nearby.
set new_insts {}
set new_names [dict create]
set touched_nets [dict create]

proc touch {net} {
  dict set ::touched_nets $net 1
}

proc place_near {inst nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [$iterm getIoType] ne "OUTPUT" || ![$other isPlaced]} {
        continue
      }
      set box [$other getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  foreach net $nets {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 803 "No placed driver near [$inst getName]."
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

proc add_gate {master_name name inputs {output_pin Y}} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 804 "Could not create $name."
  }
  set output [odb::dbNet_create $::block ${name}_out]
  set nets {}
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
    lappend nets $net
  }
  [$inst findITerm $output_pin] connect $output
  touch $output
  place_near $inst $nets
  lappend ::new_insts $inst
  dict set ::new_names [$inst getName] 1
  return $output
}

proc rewire {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# AND of many nets as a tree of AND5 and smaller gates, SLVT at double strength: the zero test
# of the heads feeds the node's decision (trial on run 017: -27.7 ps through an LVT tree)
set and_masters {2 AND2x2_ASAP7_75t_SL 3 AND3x2_ASAP7_75t_SL 4 AND4x2_ASAP7_75t_SL 5 AND5x2_ASAP7_75t_SL}
set and_pins {A B C D E}

proc and_tree {nets prefix} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    set groups [expr {([llength $nets] + 4) / 5}]
    set size [expr {int(ceil(double([llength $nets]) / $groups))}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $nets [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set inputs {}
      foreach net $group pin [lrange $::and_pins 0 [expr {[llength $group] - 1}]] {
        lappend inputs $pin $net
      }
      lappend next [add_gate [dict get $::and_masters [llength $group]] ${prefix}_and${level}_$g $inputs]
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

# Logic function of a cell's output from its Liberty view, as a Tcl expression over its
# input pins
set functions [dict create]

proc cell_function {master_name} {
  if {[dict exists $::functions $master_name]} {
    return [dict get $::functions $master_name]
  }
  set cell [lindex [get_lib_cells "*/$master_name"] 0]
  set ports [$cell liberty_port_iterator]
  set result ""
  while {[$ports has_next]} {
    set port [$ports next]
    set function [$port function]
    if {$function ne "" && ![$port is_pwr_gnd]} {
      regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$value(\1)} result
      set result [string map {* && + ||} $result]
    }
  }
  if {$result eq ""} {
    utl::error FLW 812 "No function for $master_name."
  }
  dict set ::functions $master_name $result
  return $result
}

proc evaluate {inst known} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      set value([[$iterm getMTerm] getName]) [dict get $known [$iterm getNet]]
    }
  }
  return [expr [cell_function [[$inst getMaster] getName]]]
}

# Scan stitching: the new flop takes the place of the chain link after pred, so the
# chain keeps its scan-in and scan-out ports and its order.
proc scan_successor {pred} {
  dict for {net parity} [buffer_tree [pin_net $pred QN]] {
    if {$parity != 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $pred} {
        return $iterm
      }
    }
  }
  return ""
}

proc scan_insert {inst successor} {
  set net [$successor getNet]
  [$inst findITerm SI] connect $net
  touch $net
  rewire $successor [pin_net $inst QN]
}

proc add_flop {name net_name pred d_net} {
  set flop [odb::dbInst_create $::block [$pred getMaster] $name]
  set output [odb::dbNet_create $::block $net_name]
  foreach pin {CLK SE} {
    set net [pin_net $pred $pin]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  [$flop findITerm D] connect $d_net
  [$flop findITerm QN] connect $output
  touch $d_net
  touch $output
  set box [$pred getBBox]
  $flop setLocation [$box xMin] [$box yMin]
  $flop setPlacementStatus PLACED
  lappend ::new_insts $flop
  dict set ::new_names [$flop getName] 1
  return $flop
}

# start state for the counts
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] "[$inst getLocation] [$inst getOrient]"
}
puts "Start: [dict size $start_places] instances"

# Fill is taken out for the edit and placed again at the end.
set fill_records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill_records [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
global_route -start_incremental
remove_fillers
puts "Fill taken out: [llength $fill_records] cells"

# CONFIG.SHORTCUT and its write data bit

# The write data register in the APB domain kept only bits 4:0, so bit 5 is added beside
# bit 4, with an input buffer on pwdata[5] like the other APB inputs.
set wdata4 [find_inst {apb_wdata[4]_reg}]
set port_net [$block findNet {pwdata[5]}]
if {$port_net eq "NULL"} {
  utl::error FLW 805 "No net pwdata\[5\]."
}
set wdata5_in [add_gate BUFx2_ASAP7_75t_L eco_input_pwdata5 [list A $port_net]]
set wdata5_next [scan_successor $wdata4]
if {$wdata5_next eq ""} {
  utl::error FLW 806 "apb_wdata\[4\]_reg has no scan successor."
}
set wdata5 [add_flop {apb_wdata\[5\]_reg} eco_apb_wdata5_n $wdata4 $wdata5_in]
scan_insert $wdata5 $wdata5_next

# The enable flop is loaded like the reset-to-zero RUNS bits: the same gate on the reset and
# a write data bit, under the clock gate of CONFIG.
set pred ""
foreach bit {0 1 2 3} {
  set runs [find_inst "runs_active\[$bit\]_reg"]
  set d_gate [[[pin_net $runs D] getFirstOutput] getInst]
  set data_tree [buffer_tree [pin_net [find_inst "apb_wdata\[$bit\]_reg"] QN]]
  set other_inputs {}
  set data_pin ""
  foreach iterm [$d_gate getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $data_tree [$iterm getNet]] && [dict get $data_tree [$iterm getNet]] == 0} {
      set data_pin $pin
    } else {
      lappend other_inputs $pin [$iterm getNet]
    }
  }
  if {$data_pin ne ""} {
    set pred $runs
    break
  }
}
if {$pred eq ""} {
  utl::error FLW 807 "No RUNS bit is loaded straight from its write data bit."
}
set enable_d [add_gate [[$d_gate getMaster] getName] eco_config_shortcut_d \
  [concat $other_inputs [list $data_pin [pin_net $wdata5 QN]]]]
set enable_next ""
foreach bit {0 1 2 3 4} {
  set enable_pred [find_inst "runs_active\[$bit\]_reg"]
  set enable_next [scan_successor $enable_pred]
  if {$enable_next ne ""} {
    break
  }
}
if {$enable_next eq ""} {
  utl::error FLW 808 "No RUNS flop has a scan successor."
}
set enable_flop [add_flop config_shortcut_reg eco_config_shortcut_n $enable_pred $enable_d]
scan_insert $enable_flop $enable_next
puts "Scan: apb_wdata\[5\]_reg before [[$wdata5_next getInst] getName], config_shortcut_reg after [$enable_pred getName]"
set enable_n [pin_net $enable_flop QN]
set enable [add_gate INVx3_ASAP7_75t_SL eco_config_shortcut_on [list A $enable_n]]

# read-back of bit 5: ack_rdata[5] also takes ~write & (word == CONFIG) & enable
set addr_n {}
foreach bit {3 4 5 6 7 8 9 10 11} {
  lappend addr_n [pin_net [find_inst "apb_addr\[$bit\]_reg"] QN]
}
set write_n [pin_net [find_inst apb_write_reg] QN]
set upper_zero [add_gate AND5x1_ASAP7_75t_L eco_readback_addr_low \
  [list A [lindex $addr_n 0] B [lindex $addr_n 1] C [lindex $addr_n 2] D [lindex $addr_n 3] E [lindex $addr_n 4]]]
set upper_read [add_gate AND5x1_ASAP7_75t_L eco_readback_addr_high \
  [list A [lindex $addr_n 5] B [lindex $addr_n 6] C [lindex $addr_n 7] D [lindex $addr_n 8] E $write_n]]
set config_on [add_gate NOR2x1_ASAP7_75t_L eco_readback_config_on \
  [list A [pin_net [find_inst {apb_addr[2]_reg}] QN] B $enable_n]]
set readback [add_gate AND3x1_ASAP7_75t_L eco_readback_bit \
  [list A $upper_zero B $upper_read C $config_on]]
set rdata5 [find_inst {apb_rdata[5]_reg}]
set rdata5_d [add_gate OR2x2_ASAP7_75t_L eco_readback_merge [list A [pin_net $rdata5 D] B $readback]]
rewire [$rdata5 findITerm D] $rdata5_d

# "No answer" per node is decoded beside the node. A node is answered by resolver k when k is
# serving with both keys held and its done_node equals the node's index. The resolver flops
# drive revision A's tie loop, so each gets one new gate beside it for each value that the
# nodes need (an inverter for Q, a buffer for QN), and the nodes load only those. Loading the
# flops' outputs or revision A's copies of them directly slowed revision A's own paths (trial
# on run 017's database: the worst path through a done_node flop went from -32.4 to -44.0 ps
# on the placement estimate).
set literal_drivers [dict create]
proc literal {name value} {
  if {[dict exists $::literal_drivers "$name $value"]} {
    return [dict get $::literal_drivers "$name $value"]
  }
  set flop [find_inst $name]
  set label eco_[string map {[ _ ] {} . _} $name]_$value
  if {$value} {
    set net [add_gate INVx3_ASAP7_75t_SL $label [list A [pin_net $flop QN]]]
  } else {
    set net [add_gate BUFx4_ASAP7_75t_SL $label [list A [pin_net $flop QN]]]
  }
  dict set ::literal_drivers "$name $value" $net
  return $net
}

# The shortcut in each node. With the enable set, both heads at rank zero and no answer
# arriving, the node must decide as if its left head were the smaller, so the rank compare's
# results are replaced by the values it gives for a right rank of one. The compare is found
# as the cells fed only by the two heads' rank bits, and its results as those of its nets
# that leave it. Forcing the results, not the right rank bit itself, keeps the shortcut off
# the compare's own paths.
set nodes {}
foreach inst [$block getInsts] {
  if {[regexp {^((n1|upper)\\\[(\d+)\\\]\.u_node)\.head_r\\\[0\\\]_reg$} [$inst getName] -> prefix kind index]} {
    lappend nodes [list [string map {\\ {}} $prefix] $index]
  }
}
if {[llength $nodes] != 15} {
  utl::error FLW 809 "Found [llength $nodes] tree nodes, not 15."
}

set injected 0
foreach node $nodes {
  lassign $node prefix index
  set label [string map {[ _ ] {} . _} $prefix]

  # rank bits and their copies through buffers, with their values for the forced compare
  set known [dict create]
  set zero_inputs {}
  foreach side {l r} {
    for {set bit 0} {$bit <= 36} {incr bit} {
      set qn [pin_net [find_inst "$prefix.head_$side\[$bit\]_reg"] QN]
      lappend zero_inputs $qn
      if {$bit == 36} {
        continue
      }
      set forced_bit [expr {$side eq "r" && $bit == 0}]
      dict for {net parity} [buffer_tree $qn] {
        dict set known $net [expr {(1 - $forced_bit) ^ $parity}]
      }
    }
  }

  # compare cone, evaluated for the forced ranks as it is found
  set compare [dict create]
  set pending [dict keys $known]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [dict exists $new_names [$inst getName]]} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL" || [dict exists $known $output]} {
        continue
      }
      set inside 1
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "INPUT" && [$other getSigType] eq "SIGNAL"
            && ([$other getNet] eq "NULL" || ![dict exists $known [$other getNet]])} {
          set inside 0
          break
        }
      }
      if {$inside} {
        dict set known $output [evaluate $inst $known]
        dict set compare [$inst getName] $output
        lappend pending $output
      }
    }
  }

  # compare results: compare nets with a load outside the compare
  set results {}
  dict for {name net} $compare {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![dict exists $compare [[$iterm getInst] getName]]} {
        lappend results $net
        break
      }
    }
  }
  if {[llength $results] == 0} {
    utl::error FLW 810 "$prefix: no rank compare found."
  }

  # no answer for this node from either resolver
  set quiet {}
  foreach k {0 1} {
    set resolver "resolver\[$k\].u_resolver"
    set state {}
    foreach flop {busy held_a held_b} {
      lappend state [literal $resolver.${flop}_reg 1]
    }
    set match {}
    foreach bit {0 1 2 3} {
      lappend match [literal "$resolver.done_node\[$bit\]_reg" [expr {($index >> $bit) & 1}]]
    }
    set state_on [add_gate AND4x2_ASAP7_75t_SL eco_${label}_r${k}_state \
      [list A [lindex $state 0] B [lindex $state 1] C [lindex $state 2] D [lindex $match 0]]]
    set match_on [add_gate AND3x2_ASAP7_75t_SL eco_${label}_r${k}_match \
      [list A [lindex $match 1] B [lindex $match 2] C [lindex $match 3]]]
    lappend quiet [add_gate NAND2x2_ASAP7_75t_SL eco_${label}_r${k}_quiet [list A $state_on B $match_on]]
  }
  # The zero test comes last and the rest is ready before it, so each polarity of the
  # shortcut is one two-input gate after the zero test. With one AND4 and an inverter after
  # it, the shortcut reached the forced results up to 70 ps after revision A's compare did
  # (run 023).
  set zero [and_tree $zero_inputs eco_${label}_zero]
  set ready [add_gate AND3x2_ASAP7_75t_SL eco_${label}_ready \
    [list A [lindex $quiet 0] B [lindex $quiet 1] C $enable]]
  set shortcut [add_gate AND2x2_ASAP7_75t_SL eco_${label}_shortcut [list A $zero B $ready]]
  set shortcut_n [add_gate NAND2x2_ASAP7_75t_SL eco_${label}_shortcut_n [list A $zero B $ready]]

  foreach net $results {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![dict exists $compare [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    incr injected
    if {[dict get $known $net]} {
      set result [add_gate OR2x2_ASAP7_75t_SL eco_${label}_result$injected [list A $net B $shortcut]]
    } else {
      set result [add_gate AND2x2_ASAP7_75t_SL eco_${label}_result$injected [list A $net B $shortcut_n]]
    }
    foreach iterm $loads {
      rewire $iterm $result
    }
  }
  puts "Shortcut $prefix: [dict size $compare] compare cells, [llength $results] results forced"
}
puts "New cells before repair: [llength $new_insts]"

# legal places for the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

# Timing repair may size and buffer only the new cells and nets, so the rest of revision A
# stays as it was routed.
set kept_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Slew, capacitance and hold are repaired here. Setup is left to the cell choice above: with
# only new cells free, repair_timing took 11 minutes over some 350 endpoints of revision A and
# left the placement estimate worse. Revision A's extracted parasitics are read back for the
# first report, and the resizer estimates from placement wherever it works.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/reva_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $::env(SLEW_MARGIN)
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# repair buffers are legalized too
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New fill goes into every gap, and wherever it comes out as before it takes back its old
# name. Old fill that no new cell overlaps is then put back in place of the new fill that
# covers it, so new fill stays in the gaps beside new cells.
set old_fill [dict create]
foreach record $fill_records {
  lassign $record name master_name x y orient
  dict set old_fill "$master_name $x $y $orient" $name
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set kept_fill [dict create]
set new_fill [dict create]
foreach inst [$block getInsts] {
  if {![string match ECO_FILL_* [$inst getName]]} {
    continue
  }
  set key "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if {[dict exists $old_fill $key]} {
    $inst rename [dict get $old_fill $key]
    dict set kept_fill [dict get $old_fill $key] 1
  } else {
    set box [$inst getBBox]
    dict lappend new_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set logic_spans [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend logic_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc overlaps {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 1
    }
  }
  return 0
}
set put_back 0
foreach record $fill_records {
  lassign $record name master_name x y orient
  if {[dict exists $kept_fill $name]} {
    continue
  }
  set x_end [expr {$x + [[master $master_name] getWidth]}]
  if {[dict exists $logic_spans $y] && [overlaps [dict get $logic_spans $y] $x $x_end]} {
    continue
  }
  # only where the new fill lies wholly inside the old cell, so no gap is left
  set inside {}
  set remaining {}
  set whole 1
  if {[dict exists $new_fill $y]} {
    foreach span [dict get $new_fill $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        if {[lindex $span 0] < $x || [lindex $span 1] > $x_end} {
          set whole 0
        }
        lappend inside [lindex $span 2]
      } else {
        lappend remaining $span
      }
    }
  }
  if {!$whole} {
    continue
  }
  foreach inst $inside {
    odb::dbInst_destroy $inst
  }
  dict set new_fill $y $remaining
  set filler [odb::dbInst_create $block [master $master_name] $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
  incr put_back
}
puts "Fill: [dict size $kept_fill] cells placed as before, $put_back put back"
check_placement -verbose
global_connect

# Counts against revision A. Fill is counted apart: the specification's limit is on the
# cells of the change, and fill only follows the gaps that they leave.
set added 0
set moved 0
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    if {![dict exists $start_places $name]} {
      incr fill_added
    }
  } elseif {![dict exists $start_places $name]} {
    incr added
  } elseif {[dict get $start_places $name] ne "[$inst getLocation] [$inst getOrient]"} {
    incr moved
  }
}
set fill_removed [expr {[llength $fill_records] - [dict size $kept_fill] - $put_back}]
puts "ECO_COUNT added=$added moved=$moved"
puts "ECO_FILL added=$fill_added removed=$fill_removed"
if {$added + $moved > $eco_limit} {
  utl::error FLW 811 "$added added and $moved moved instances exceed $eco_limit."
}

# every net whose pins changed or moved is routed again
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [dict get $start_places [$inst getName]] eq "[$inst getLocation] [$inst getOrient]"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
# Cells beside a new cell can lose the access points of their routed pins (DRT-1231 in
# detailed routing), so their signal nets are routed again too. Clock nets keep their wires.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set reach 500
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] > [$box xMax] + $reach || [lindex $span 1] < [$box xMin] - $reach} {
        continue
      }
      foreach iterm [[lindex $span 2] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          touch [$iterm getNet]
        }
      }
    }
  }
}

# A trial (REVB_TRIAL set) stops here, before routing, with the worst paths on the placement
# estimate, and writes its database for a look.
if {[info exists ::env(REVB_TRIAL)]} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/reva_final.spef
  }
  report_worst_slack -max -digits 1
  report_checks -path_delay max -digits 1 -fields {fanout cap slew} -format full_clock_expanded
  report_checks -path_delay max -digits 1 -through [get_nets eco_*_shortcut_out] -format full_clock_expanded
  orfs_write_db $::env(RESULTS_DIR)/5_5_revb_trial.odb
  exit
}

set rerouted 0
foreach net [dict keys $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Nets to route again: $rerouted"

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_revb.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_revb_drc.rpt -verbose 1 -droute_end_iter $::env(REVB_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 813 "The ECO left unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
