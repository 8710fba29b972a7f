# Die and core outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area. Flops count at the size of the scan flops that replace them right after
# the floorplan, so the core is sized for the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core height is rounded to 2.16 um (8 rows), which puts the north edge, and with it the
# macros' pins, on the M4 track grid. The width then keeps the aspect ratio, so utilization
# moves by up to a point.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_um [expr {double([$site getWidth]) / $dbu}]
set height_step 2.16
set core_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
set height [expr {round($height / $height_step) * $height_step}]
set width [expr {$::env(FLOORPLAN_ASPECT) * $height}]
set width [expr {round($width / $site_um) * $site_um}]

set margin $::env(FLOORPLAN_MARGIN)
set core_x2 [expr {$margin + $width}]
set core_y2 [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x2 $core_y2]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x2 + $margin}] [expr {$core_y2 + $margin}]]

puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um (%.1f%%, aspect %.3f)" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$width / $height}]]
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
