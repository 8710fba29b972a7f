# Clock wire model and root clock gates, before the tree is built

# The platform estimates clock wires at 51 ohm/um. The trunks route on M4 and M5, so the tree
# is sized with M5's 19 ohm/um instead.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock gates
# Each macro clock pin hangs alone on the gate of its wrapper, and an ICGx1 took 190 ps to
# drive the 25 fF rclk or wclk pin. An ICGx4 does it in about 40 ps. Every clock cell is SLVT,
# because each picosecond of insertion costs a tenth of itself again in on-chip variation.
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      $inst swapMaster $macro_gate_master
      lappend ::macro_clock_gates [$inst getName]
      break
    }
  }
}
puts "Macro clock gates: [llength $::macro_clock_gates] set to [$macro_gate_master getName]"

# The other gates sit in paths that the node decisions end on. The SLVT gate has less enable
# setup than the RVT one that synthesis maps, and a faster clock arc.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock gates: $swapped set to [$gate_master getName]"

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# clock entry on the south edge
set clk_bterm [$block findBTerm clk]
lassign [$clk_bterm getFirstPinLocation] found clk_x clk_y
if {!$found} {
  utl::error FLW 740 "Port clk has no placed pin"
}

# The four root gates stand side by side in the bottom row, centred on the clk pin, and each
# enable register sits in the row above its gate, so the gate's enable stays local.
set units {feeder tree resolver output}
set gates {}
set enables {}
foreach unit $units {
  set gate [$block findInst "u_gate_$unit.u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 741 "Root clock gate u_gate_$unit.u_icg not found"
  }
  set enable [$block findInst "u_gate_control.${unit}_open_reg"]
  if {$enable eq "NULL"} {
    utl::error FLW 742 "Enable register u_gate_control.${unit}_open_reg not found"
  }
  lappend gates $gate
  lappend enables $enable
}

# An ICGx1 took 96 ps to drive the first buffer of a unit's tree.
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach gate $gates {
  $gate swapMaster $root_gate_master
}

set column_width 0
foreach inst [concat $gates $enables] {
  set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
}
set x [expr {$clk_x - [llength $units] * $column_width / 2}]
set y [$core yMin]
foreach gate $gates enable $enables {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $enable setLocation $x [expr {$y + $row_height}]
  $enable setPlacementStatus PLACED
  set x [expr {$x + $column_width}]
}

detailed_placement
foreach inst [concat $gates $enables] {
  set location [$inst getLocation]
  puts [format "Root gates: %s at (%.3f, %.3f)" [$inst getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
