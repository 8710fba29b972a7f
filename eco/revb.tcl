# Revision B layout ECO on revision A's routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design reva_final.odb reva_final.sdc
# A trial on a database from before the clock tree times with ideal clocks and the port
# budgets of an unbuilt tree.
set ideal_trial [expr {[info exists ::env(REVB_TRIAL)] && [llength [get_cells -quiet clkbuf_*]] == 0}]
set ::clock_tree_built [expr {!$ideal_trial}]
read_sdc $::env(PROJECT_SDC)
if {$ideal_trial} {
  puts "Trial: no clock tree in the start database, ideal clocks"
} else {
  set_propagated_clock [all_clocks]
}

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

# Centre of the cell that drives a net, or of the net's port
proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 814 "[$net getName] has no driving cell."
}

# Nets split into count groups of near equal size by halving along the wider spread of
# their drivers, so that each gate of a tree gathers neighbours.
proc near_groups {nets count} {
  if {$count <= 1} {
    return [list $nets]
  }
  set xs {}
  set ys {}
  foreach net $nets {
    lassign [driver_centre $net] x y
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach net $nets x $xs y $ys {
    lappend keyed [list [expr {$spread_x >= $spread_y ? $x : $y}] $net]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set first_count [expr {$count / 2}]
  set first [expr {int(round(double([llength $nets]) * $first_count / $count))}]
  return [concat [near_groups [lrange $sorted 0 [expr {$first - 1}]] $first_count] \
    [near_groups [lrange $sorted $first end] [expr {$count - $first_count}]]]
}

# One level of a tree: NAND gates on high-true inputs, or NOR gates on low-true ones
proc tree_level {nets kind prefix count} {
  set masters [dict create \
    nand {1 INVx2 2 NAND2x1 3 NAND3x1 4 NAND4xp75} \
    nor {1 INVx2 2 NOR2x1 3 NOR3x1 4 NOR4xp75}]
  set outputs {}
  set g 0
  foreach group [near_groups $nets $count] {
    if {[llength $group] > 4} {
      utl::error FLW 816 "$prefix: a group of [llength $group] nets."
    }
    set inputs {}
    foreach net $group pin [lrange {A B C D} 0 [expr {[llength $group] - 1}]] {
      lappend inputs $pin $net
    }
    lappend outputs [add_gate [dict get $masters $kind [llength $group]]_ASAP7_75t_SL ${prefix}_$g $inputs]
    incr g
  }
  return $outputs
}

# The shortcut of a node, high-true and low-true: every net of high and the net late high.
# Inverting gates, NAND and NOR by turns, give four gate delays from the heads (run 023's
# AND5 tree and the AND4 and inverter after it had eight). The late net (the enable, which
# comes from afar) joins at the third level beside eight second-level outputs, in a NAND3
# (trial on run 024's placement: in a NAND4 there it cost 63 ps). The third level drives
# the wire to the last two gates, which stand at the forced cells, so it is of double size.
proc centre_of {nets} {
  set sum_x 0
  set sum_y 0
  foreach net $nets {
    lassign [driver_centre $net] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]]
}

proc move_driver {net place} {
  [[$net getFirstOutput] getInst] setLocation {*}$place
}

# The gate that takes the late net stays with its neighbours in the tree, and the last two
# gates go to the compare cells that they drive (target), not halfway to the enable's
# register.
proc shortcut_tree {high late prefix target} {
  # 24 first-level gates (threes and a few fours), 8 second-level ones, and three at the
  # third level, where the late net makes nine inputs
  if {[llength $high] > 96 || [llength $high] < 24} {
    utl::error FLW 815 "$prefix: [llength $high] nets for a tree of 24 first-level gates."
  }
  set level_low [tree_level $high nand ${prefix}_l1 24]
  set level_high [concat [tree_level $level_low nor ${prefix}_l2 8] [list $late]]
  set last {}
  set g 0
  foreach group [near_groups $level_high 3] {
    set inputs {}
    foreach net $group pin [lrange {A B C D} 0 [expr {[llength $group] - 1}]] {
      lappend inputs $pin $net
    }
    set kind [lindex {- INVx3 NAND2x2 NAND3x2 NAND4xp75} [llength $group]]
    set output [add_gate ${kind}_ASAP7_75t_SL ${prefix}_l3_$g $inputs]
    set near [lsearch -all -inline -not -exact $group $late]
    if {[llength $near] < [llength $group] && [llength $near] > 0} {
      move_driver $output [centre_of $near]
    }
    lappend last $output
    incr g
  }
  set inputs {}
  foreach net $last pin [lrange {A B C} 0 [expr {[llength $last] - 1}]] {
    lappend inputs $pin $net
  }
  set count [llength $last]
  set shortcut [add_gate [lindex {- INVx3 NOR2x2 NOR3x2} $count]_ASAP7_75t_SL ${prefix}_on $inputs]
  set shortcut_n [add_gate [lindex {- BUFx3 OR2x2 OR3x2} $count]_ASAP7_75t_SL ${prefix}_off $inputs]
  move_driver $shortcut $target
  move_driver $shortcut_n $target
  return [list $shortcut $shortcut_n]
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

# Forcing in place. A net of the rank compare that must read value while the shortcut holds
# is forced inside the cell that drives it: the cell becomes one of one more input whose
# function is the old one OR shortcut (value 1) or AND NOT shortcut (value 0), so the compare's
# paths gain a stack transistor, not a gate (run 023: an AND2 or OR2 after the driver cost
# about 40 ps). The new cell is found by its Liberty function over every input vector.
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# output for each input vector, the first pin the lowest bit
proc truth_table {master_name pins} {
  set expression [cell_function $master_name]
  set table {}
  for {set vector 0} {$vector < (1 << [llength $pins])} {incr vector} {
    set bit 0
    foreach pin $pins {
      set value($pin) [expr {($vector >> $bit) & 1}]
      incr bit
    }
    lappend table [expr $expression]
  }
  return $table
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach tail [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

# drive strength from a master's name: x2 is 2, x1p5 is 1.5, xp33 is 0.33
proc drive_strength {master_name} {
  if {![regexp {x(\d*)(?:p(\d+))?_ASAP7} $master_name -> whole part]} {
    return 1.0
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$part eq ""} {
    set part 0
  }
  return [expr {double($whole) + double("0.$part")}]
}

# single-output combinational masters of the standard cells, by number of inputs
set logic_masters [dict create]
foreach lib [$db getLibs] {
  foreach candidate [$lib getMasters] {
    set name [$candidate getName]
    if {![string match *_ASAP7_75t_* $name] || [$candidate isSequential]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILL|DECAP|TAP|HB|BUF|CKINV|INV|FA|HA)} $name]
        || [llength [signal_pins $candidate OUTPUT]] != 1} {
      continue
    }
    dict lappend logic_masters [llength [signal_pins $candidate INPUT]] $name
  }
}

# The master, the source of each of its inputs (the old cell's input by index, or the
# shortcut as the last index) and the shortcut's polarity (0 high-true, 1 low-true) that
# force the old master's output to value; empty when none has the function. Preferred:
# one stage, not the weakest sizes, the old drive strength, the Vt of the old cell.
set forcing_choices [dict create]
proc forcing_master {old_name value} {
  if {[dict exists $::forcing_choices "$old_name $value"]} {
    return [dict get $::forcing_choices "$old_name $value"]
  }
  set old [master $old_name]
  set choice ""
  set pins [signal_pins $old INPUT]
  set count [llength $pins]
  if {[llength [signal_pins $old OUTPUT]] == 1 && $count <= 4
      && [regexp {(_ASAP7_75t_[A-Z]+)$} $old_name -> suffix]} {
    set old_table [truth_table $old_name $pins]
    set target {}
    for {set vector 0} {$vector < (1 << ($count + 1))} {incr vector} {
      if {($vector >> $count) & 1} {
        lappend target $value
      } else {
        lappend target [lindex $old_table $vector]
      }
    }
    set scored {}
    set sources {}
    for {set i 0} {$i <= $count} {incr i} {
      lappend sources $i
    }
    set orders [permutations $sources]
    set candidates {}
    if {[dict exists $::logic_masters [expr {$count + 1}]]} {
      set candidates [dict get $::logic_masters [expr {$count + 1}]]
    }
    foreach candidate $candidates {
      if {![string match *$suffix $candidate]} {
        continue
      }
      set candidate_pins [signal_pins [master $candidate] INPUT]
      set table [truth_table $candidate $candidate_pins]
      foreach order $orders {
        foreach polarity {0 1} {
          set match 1
          for {set vector 0} {$vector < (1 << ($count + 1))} {incr vector} {
            set index 0
            set position 0
            foreach source $order {
              set bit [expr {($vector >> $source) & 1}]
              if {$source == $count} {
                set bit [expr {$bit ^ $polarity}]
              }
              set index [expr {$index | ($bit << $position)}]
              incr position
            }
            if {[lindex $table $index] != [lindex $target $vector]} {
              set match 0
              break
            }
          }
          if {$match} {
            set stages [expr {[regexp {^(NAND|NOR|AOI|OAI|A2O1A1I|O2A1O1I|MAJI)} $candidate] ? 1 : 2}]
            set weak [regexp {xp\d+_} $candidate]
            set size_gap [expr {abs(log([drive_strength $candidate] / [drive_strength $old_name]))}]
            lappend scored [list $stages $weak $size_gap $candidate $order $polarity]
          }
        }
      }
    }
    if {[llength $scored] > 0} {
      set best [lindex [lsort -command compare_choices $scored] 0]
      set choice [list [lindex $best 3] [lindex $best 4] [lindex $best 5]]
    }
  }
  dict set ::forcing_choices "$old_name $value" $choice
  return $choice
}

proc compare_choices {a b} {
  foreach i {0 1 2} {
    if {[lindex $a $i] < [lindex $b $i]} {
      return -1
    }
    if {[lindex $a $i] > [lindex $b $i]} {
      return 1
    }
  }
  return 0
}

# The cell keeps its name, place and orientation under the new master, and the legalizer
# moves it only if the wider cell overlaps a neighbour. Returns 0 where no master fits.
set forced_in_place [dict create]
proc force_in_place {inst value shortcut shortcut_n} {
  set old_name [[$inst getMaster] getName]
  set choice [forcing_master $old_name $value]
  if {$choice eq ""} {
    return 0
  }
  lassign $choice new_master order polarity
  set sources {}
  foreach pin [signal_pins [$inst getMaster] INPUT] {
    lappend sources [pin_net $inst $pin]
  }
  lappend sources [expr {$polarity ? $shortcut_n : $shortcut}]
  set output_net [pin_net $inst [lindex [signal_pins [$inst getMaster] OUTPUT] 0]]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  foreach net $sources {
    touch $net
  }
  touch $output_net
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $::block [master $new_master] $name]
  set shortcut_pin ""
  foreach pin [signal_pins [master $new_master] INPUT] source $order {
    [$new findITerm $pin] connect [lindex $sources $source]
    if {$source == [llength $sources] - 1} {
      set shortcut_pin $pin
    }
  }
  [$new findITerm [lindex [signal_pins [master $new_master] OUTPUT] 0]] connect $output_net
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  lappend ::new_insts $new
  dict set ::new_names $name 1
  dict set ::forced_in_place $name [list $old_name $new_master $shortcut_pin]
  return 1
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
# Revision A's extracted parasitics, and the placement estimate for nets that they lack. A
# trial on a database without them (REVB_TRIAL, a placed database) uses the estimate alone.
proc start_parasitics {} {
  estimate_parasitics -placement
  set spef $::env(RESULTS_DIR)/reva_final.spef
  if {[info exists ::env(REVB_TRIAL)] && ![file exists $spef]} {
    puts "Trial: no reva_final.spef, placement estimate only"
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# setup slack of the worst endpoints, in ps, by endpoint pin
proc endpoint_slacks {count} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# worst setup slack through a net, in ps
proc through_slack {net_name} {
  set paths [find_timing_paths -path_delay max -through [get_nets $net_name]]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [get_property [lindex $paths 0] slack]
}

set trial_results [dict create]
if {[info exists ::env(REVB_TRIAL)]} {
  start_parasitics
  set trial_before [endpoint_slacks 5000]
  puts "Trial: worst setup slack before the ECO [lindex [lsort -real [dict values $trial_before]] 0] ps"
} else {
  global_route -start_incremental
}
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
# the enable, high-true, for the fifteen nodes, apart from the read-back
set enable_on [add_gate INVx4_ASAP7_75t_SL eco_config_shortcut_on [list A $enable_n]]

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

# The shortcut in each node. With the enable set and both heads at rank zero, the node must
# decide as if its left head were the smaller, so the rank compare's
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

  # The enable comes from afar and later than the heads' outputs, so it joins the zero test
  # at its third level (trial on run 024's placement: at the second level it was the latest
  # input of the shortcut, 70 ps behind the heads). The term has no answer mask (specification: an answer
  # cycle never meets two zero ranks with the enable set); decide and the absent inputs are
  # applied by revision A's own logic after the compare.
  lassign [shortcut_tree $zero_inputs $enable_on eco_${label}_shortcut [centre_of $results]] shortcut shortcut_n

  set in_place 0
  foreach net $results {
    set driver [[$net getFirstOutput] getInst]
    set value [dict get $known $net]
    if {[info exists ::env(REVB_TRIAL)]} {
      dict set trial_results [$net getName] [list [through_slack [$net getName]] [$net getName]]
    }
    if {[force_in_place $driver $value $shortcut $shortcut_n]} {
      incr in_place
      continue
    }
    # no master with the function: a gate after the driver, at the driver's place
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![dict exists $compare [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    incr injected
    if {$value} {
      set result [add_gate OR2x2_ASAP7_75t_SL eco_${label}_result$injected [list A $net B $shortcut]]
    } else {
      set result [add_gate AND2x2_ASAP7_75t_SL eco_${label}_result$injected [list A $net B $shortcut_n]]
    }
    [[$result getFirstOutput] getInst] setLocation {*}[$driver getLocation]
    if {[info exists ::env(REVB_TRIAL)]} {
      dict set trial_results [$net getName] [list [lindex [dict get $trial_results [$net getName]] 0] [$result getName]]
    }
    foreach iterm $loads {
      rewire $iterm $result
    }
  }
  puts "Shortcut $prefix: [dict size $compare] compare cells, [llength $results] results forced,\
    $in_place of them in their driving cell"
}
puts "New cells before repair: [llength $new_insts], of them [dict size $forced_in_place] in place of a compare cell"
dict for {name change} $forced_in_place {
  puts "In place: $name [lindex $change 0] -> [lindex $change 1]"
}

# The constraints again, now that they find the new flops (revision B's two-cycle paths from
# CONFIG.SHORTCUT name config_shortcut_reg).
read_sdc $::env(PROJECT_SDC)
if {!$ideal_trial} {
  set_propagated_clock [all_clocks]
}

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
start_parasitics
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

# Counts against revision A. Fill is out here and counted apart after the routing: the
# specification's limit is on the cells of the change, and fill only follows the gaps that
# they leave.
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    incr added
  } elseif {[dict get $start_places $name] ne "[$inst getLocation] [$inst getOrient]"} {
    incr moved
  }
}
puts "ECO_COUNT added=$added moved=$moved"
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
# Cells beside a new cell lose routing room at their pins, so their signal nets are routed
# again too, from guides rather than by the repair of markers. Clock nets keep their wires.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set reach 500
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([dict exists $start_places $name] && ![dict exists $new_names $name]) || [[$inst getMaster] isFiller]} {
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

# A kept wire that the router once cut at a routing-window edge can end on a gcell line
# inside a pin of its net, away from the pin's access point. A later window whose edge is
# that line then finds the pin through the wire's end but no access point inside it, and
# detailed routing stops (DRT-1231; run 028, at n1[6].u_node.u_fifo_r.body[0][145]_reg/D,
# whose M2 wire ended at x = 29.070 um on a gcell line and whose access point is at 29.097).
# Such nets are routed again from their guides. Macro pins are left out: their access points
# are not kept in the database, and their wires end on the macro's edge.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 814 "No gcell grid in the database, so cut wire ends cannot be found."
}
set grid_x [dict create]
set grid_y [dict create]
foreach x [$grid getGridX] {
  dict set grid_x $x 1
}
foreach y [$grid getGridY] {
  dict set grid_y $y 1
}
# a box of a cell's master, in the design, by the cell's orientation
proc design_box {inst x_min y_min x_max y_max} {
  lassign [$inst getLocation] x0 y0
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max}
    MY {lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max}
    R180 {
      lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
      lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
    }
    default {utl::error FLW 815 "[$inst getName]: orientation [$inst getOrient] not handled."}
  }
  return [list [expr {$x0 + $x_min}] [expr {$y0 + $y_min}] [expr {$x0 + $x_max}] [expr {$y0 + $y_max}]]
}
set cut_ends 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $touched_nets $net]} {
    continue
  }
  set ends {}
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      if {$ext == 0 && ([dict exists $grid_x $x] || [dict exists $grid_y $y])} {
        lappend ends [list [[$decoder getLayer] getName] $x $y]
      }
    }
  }
  if {[llength $ends] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set access {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend access [lrange [design_box $inst $x $y $x $y] 0 1]
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} {
          continue
        }
        lassign [design_box $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        foreach end $ends {
          lassign $end layer x y
          if {$layer eq [[$shape getTechLayer] getName] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 \
              && [lsearch -exact $access [list $x $y]] < 0} {
            if {![dict exists $touched_nets $net]} {
              incr cut_ends
              puts "Cut wire end in a pin: [$net getName] at $x $y on $layer, [$inst getName]/[[$iterm getMTerm] getName]"
            }
            touch $net
          }
        }
      }
    }
  }
}
puts "Nets with a cut wire end in a pin, routed again: $cut_ends"

# A trial (REVB_TRIAL set) stops here, before routing, with the worst paths on the placement
# estimate, and writes its database for a look.
if {[info exists ::env(REVB_TRIAL)]} {
  start_parasitics
  report_worst_slack -max -digits 1
  set trial_after [endpoint_slacks 5000]
  # endpoints by slack after the ECO, with their slack before it
  set rows {}
  dict for {pin slack} $trial_after {
    set before [expr {[dict exists $trial_before $pin] ? [dict get $trial_before $pin] : "above"}]
    lappend rows [list $slack $before $pin]
  }
  set worst_loss 0.0
  set losses 0
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack before pin
    if {$before ne "above" && $slack < $before - 0.5} {
      incr losses
      set worst_loss [expr {min($worst_loss, $slack - $before)}]
    }
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 29] {
    lassign $row slack before pin
    puts [format "Trial endpoint %-60s after %8.1f before %s" $pin $slack $before]
  }
  puts [format "Trial: %d of the worst endpoints lost slack, the most %.1f ps" $losses $worst_loss]
  # each cell forced in place: the shortcut's arrival at it against the compare's
  proc latest_ps {pin} {
    set latest -1e9
    foreach rf {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf max]
      if {$path ne "NULL"} {
        set latest [expr {max($latest, 1e12 * [$path arrival])}]
      }
    }
    return $latest
  }
  set gaps {}
  dict for {name change} $forced_in_place {
    lassign $change old_master new_master shortcut_pin
    set compare -1e9
    foreach pin [signal_pins [master $new_master] INPUT] {
      set arrival [latest_ps [get_pins [string map {\\ {}} $name]/$pin]]
      if {$pin eq $shortcut_pin} {
        set shortcut $arrival
      } else {
        set compare [expr {max($compare, $arrival)}]
      }
    }
    lappend gaps [expr {$shortcut - $compare}]
    puts [format "Trial in place %-12s %-24s shortcut at %6.1f, compare at %6.1f ps" $name $new_master $shortcut $compare]
  }
  if {[llength $gaps] > 0} {
    puts [format "Trial: the shortcut comes %.1f to %.1f ps after the compare at the cells forced in place" \
      [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
  }
  # each forced compare result: the worst slack through it before and after
  set result_losses {}
  dict for {name record} $trial_results {
    lassign $record before now
    set after [through_slack $now]
    puts "Trial result $name: before $before after $after (through $now)"
    if {[string is double -strict $before] && [string is double -strict $after]} {
      lappend result_losses [expr {$after - $before}]
    }
  }
  if {[llength $result_losses] > 0} {
    puts [format "Trial: %d forced results, slack change from %.1f to %.1f ps" [llength $result_losses] \
      [tcl::mathfunc::min {*}$result_losses] [tcl::mathfunc::max {*}$result_losses]]
  }
  report_checks -path_delay max -digits 1 -fields {fanout cap slew} -format full_clock_expanded
  report_checks -path_delay max -digits 1 -through [get_nets eco_*_shortcut_on_out] -format full_clock_expanded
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

# The marker repair stage reads the router's report. The router writes none when it ends
# without markers, so a report of an earlier run goes first, and a routing that ends clean
# says so in a report of its own words, which the repair stage tells apart from a missing one.
set drc_report $::env(REPORTS_DIR)/5_revb_drc.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $::env(REVB_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 813 "The ECO left unrouted nets."
}
if {![file exists $drc_report] || [file size $drc_report] == 0} {
  set handle [open $drc_report w]
  puts $handle "no markers: detailed routing ended without violations"
  close $handle
}

# Fill goes back after the routing, as in revision A's flow, where detailed routing runs
# with the fill out: with fill in place it met 13,995 markers after its first iteration
# (run 028), as revision A's clock ECO had met 2,687 M1 and M2 spacing markers, and both
# stopped on DRT-1231. New fill goes into every gap, and wherever it comes out as before it
# takes back its old name. Old fill that no new cell overlaps is then put back in place of
# the new fill that covers it, so new fill stays in the gaps beside new cells.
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
  set name [$inst getName]
  if {(![dict exists $start_places $name] || [dict exists $new_names $name]) && ![[$inst getMaster] isFiller]} {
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
set fill_added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] && ![dict exists $start_places [$inst getName]]} {
    incr fill_added
  }
}
set fill_removed [expr {[llength $fill_records] - [dict size $kept_fill] - $put_back}]
puts "ECO_FILL added=$fill_added removed=$fill_removed"

orfs_write_db $::env(RESULTS_DIR)/5_5_revb.odb
