# Summary of the placed design, timed with the project's own constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cell classes
set counts [dict create cells 0 physical 0 macros 0 flops 0 scan_flops 0 clock_gates 0 slvt 0 lvt 0 rvt 0]
set areas [dict create cells 0.0 physical 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set class macros
  } elseif {[$master isEndCap] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    set class physical
  } else {
    set class cells
    if {[string match *DFF* $name] || [string match SDF* $name]} {
      dict incr counts flops
    }
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_L { dict incr counts lvt }
      *_ASAP7_75t_R { dict incr counts rvt }
    }
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [area_um2 $master]}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area [expr {[dict get $areas cells] + [dict get $areas physical] + [dict get $areas macros]}]

puts "\nCells"
puts [format "  standard cells    %6d  %9.1f um2" [dict get $counts cells] [dict get $areas cells]]
puts [format "  taps and end caps %6d  %9.1f um2" [dict get $counts physical] [dict get $areas physical]]
puts [format "  macros            %6d  %9.1f um2" [dict get $counts macros] [dict get $areas macros]]
puts [format "  core              %6s  %9.1f um2 (%.3f x %.3f um)" "" $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "  utilization       %.1f%%" [expr {100.0 * $placed_area / $core_area}]]
puts [format "  flops %d, of them scan %d; clock gates %d" \
  [dict get $counts flops] [dict get $counts scan_flops] [dict get $counts clock_gates]]
puts [format "  flavours: LVT %d, SLVT %d (%.1f%% of standard cells), RVT %d" \
  [dict get $counts lvt] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] [dict get $counts rvt]]

# The net that a net is buffered from, looking back through buffers and inverters
proc root_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getMaster]
    }
  }
  return ""
}

# clock gating: a flop is gated when its clock comes from an ICG
set gated 0
set flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match ICG* $master_name] || [$inst getMaster] eq [[ord::get_db] findMaster fakeregfile_128x64]} {
    continue
  }
  incr flops
  set driver [net_driver [root_net [$clock getNet]]]
  if {$driver ne "" && [string match ICG* [$driver getName]]} {
    incr gated
  }
}
puts [format "  flops behind a clock gate: %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]

# clock-gate test pins on scan_en
set on_scan_en 0
set gates 0
set scan_en [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {[root_net [[$inst findITerm SE] getNet]] eq $scan_en} {
    incr on_scan_en
  }
}
puts [format "  clock gates with SE on scan_en: %d of %d" $on_scan_en $gates]

# timing at the slow corner
puts "\nTiming, corner slow, placement parasitics"
set slow [sta::find_scene slow]
puts [format "  WNS %.1f ps, TNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
  [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts "  setup violations at any corner: [sta::endpoint_violation_count max] endpoints"
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -corner slow -path_delay max -group_path_count 20 -format end -digits 1

# DEF for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
set lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ","]
exec klayout -zz -r [file dirname [info script]]/layout_image.py \
  -rd layout=$::env(RESULTS_DIR)/3_place.def -rd lefs=$lefs -rd png=$::env(WORK_HOME)/place.png
puts "\nLayout picture: $::env(WORK_HOME)/place.png"
