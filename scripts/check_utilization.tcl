# Outline of a routed database against the specification's 52% at 1.25:1, and its final utilization
set start_utilization 0.52
set aspect 1.25

foreach variable {FINAL_ODB SYNTH_ODB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "UTILIZATION FAIL: $variable does not name a readable database"
    exit 1
  }
}

# synthesized area, which sized the outline
# Flops count at the size of their scan twins, as in the floorplan, because scan replacement
# follows it at once.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$synth_db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      puts "UTILIZATION FAIL: no scan twin of $drive x flop in $::env(SYNTH_ODB)"
      exit 1
    }
  }
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
odb::dbDatabase_destroy $synth_db
if {$synth_area <= 0} {
  puts "UTILIZATION FAIL: no cells in $::env(SYNTH_ODB)"
  exit 1
}

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  puts "UTILIZATION FAIL: $::env(FINAL_ODB) has no core area"
  exit 1
}
set row [lindex [$block getRows] 0]
if {$row eq ""} {
  puts "UTILIZATION FAIL: $::env(FINAL_ODB) has no rows"
  exit 1
}
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# outline that the formula gives
# The flow rounds the core height to 8 rows, which keeps the macro pins on the M4 track grid,
# and the width to a site. The core may differ from the exact figures by those roundings.
set formula_height [expr {sqrt($synth_area / $start_utilization / $aspect)}]
set formula_width [expr {$aspect * $formula_height}]
set height_step [expr {8 * $row_height}]
set height_ok [expr {abs($core_height - $formula_height) <= $height_step / 2 + 0.001}]
set width_ok [expr {abs($core_width - $aspect * $core_height) <= $site_width / 2 + 0.001}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f), aspect %.3f" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_width $core_height \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] [expr {$core_width / $core_height}]]
puts [format "formula: %.1f um2 synthesized at %.0f%% and %.2f:1 gives a core of %.3f x %.3f um" \
  $synth_area [expr {100 * $start_utilization}] $aspect $formula_width $formula_height]
puts [format "starting utilization %.1f%%" [expr {100.0 * $synth_area / ($core_width * $core_height)}]]

# final utilization
# Standard cells, macros and well taps count. Fill and decap (class CORE_SPACER) do not.
array set area {CORE 0.0 BLOCK 0.0 CORE_WELLTAP 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {[string match CORE_TIE* $type]} {
    set type CORE
  }
  if {![info exists area($type)]} {
    set area($type) 0.0
  }
  set area($type) [expr {$area($type) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set used 0.0
set parts {}
foreach type [lsort [array names area]] {
  set used [expr {$used + $area($type)}]
  lappend parts [format "%s %.1f" $type $area($type)]
}
set core_area [expr {$core_width * $core_height}]
puts "area in um2 by LEF class: [join $parts {, }]"
puts [format "final utilization %.1f%% of the core (%.1f of %.1f um2), reported without a limit" \
  [expr {100.0 * $used / $core_area}] $used $core_area]

if {!$height_ok || !$width_ok} {
  puts [format "UTILIZATION FAIL: core %.3f x %.3f um is not the formula's %.3f x %.3f um within its rounding" \
    $core_width $core_height $formula_width $formula_height]
  exit 1
}
puts [format "UTILIZATION PASS: core %.3f x %.3f um as the formula gives, final utilization %.1f%%" \
  $core_width $core_height [expr {100.0 * $used / $core_area}]]
