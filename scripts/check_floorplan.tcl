# Floorplan and scan targets, held against the placed database and the flow's settings

# targets from the specification
set target_utilization 52.0
set target_aspect 1.25
set target_channel 8.0
set target_chains 16

set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL  $variable does not name a readable file"
    exit 1
  }
  return $::env($variable)
}

# flow settings: "export NAME = value" lines, with $(NAME) references resolved
set settings {}
set config [open [require_file FLOW_CONFIG]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    puts "FAIL  setting $name is missing"
    exit 1
  }
  set value [dict get $settings $name]
  while {[regexp {\$\((\w+)\)} $value -> inner]} {
    set value [string map [list "\$($inner)" [setting $inner]] $value]
  }
  return $value
}

# settings against the targets
check {abs(100 * [setting FLOORPLAN_UTILIZATION] - $target_utilization) < 0.01} \
  "outline sized for $target_utilization% utilization (FLOORPLAN_UTILIZATION [setting FLOORPLAN_UTILIZATION])"
check {abs([setting FLOORPLAN_ASPECT] - $target_aspect) < 0.001} \
  "outline sized for a $target_aspect aspect ratio (FLOORPLAN_ASPECT [setting FLOORPLAN_ASPECT])"
check {[setting MACRO_CHANNEL_MIN] >= $target_channel} \
  "macro channels at least $target_channel um (MACRO_CHANNEL_MIN [setting MACRO_CHANNEL_MIN])"

# routing layers
check {[setting MAX_ROUTING_LAYER] eq "M7"} "signals and clocks route no higher than M7 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
check {[lsearch {M1 M2 M3 M4 M5 M6 M7} [setting MIN_ROUTING_LAYER]] >= 0} "lowest signal layer [setting MIN_ROUTING_LAYER] lies in M1 to M7"
check {[lsearch {M1 M2 M3 M4 M5 M6 M7} [setting MIN_CLK_ROUTING_LAYER]] >= 0} "lowest clock layer [setting MIN_CLK_ROUTING_LAYER] lies in M1 to M7"
check {[lsearch {M1 M2 M3 M4 M5 M6 M7} [setting IO_PLACER_H]] >= 0 && [lsearch {M1 M2 M3 M4 M5 M6 M7} [setting IO_PLACER_V]] >= 0} \
  "pin layers [setting IO_PLACER_H] and [setting IO_PLACER_V] lie in M1 to M7"

# utilization at the floorplan, before placement adds buffers
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [require_file FLOORPLAN_ODB]
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
check {abs($utilization - $target_utilization) <= 1.5} \
  [format "floorplan utilization %.1f%% within 1.5 points of %.0f%%" $utilization $target_utilization]

# channel blockages at the floorplan, which global placement respects
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 100 * [setting MACRO_CHANNEL_DENSITY]} {
    incr channel_blockages
  }
}
check {$channel_blockages >= 6} "$channel_blockages channels carry a partial placement blockage at the floorplan"
odb::dbDatabase_destroy $floorplan_db

# everything else on the placed design
read_db [require_file PLACED_ODB]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
check {abs($aspect - $target_aspect) <= 0.01} [format "core aspect %.3f, target %s" $aspect $target_aspect]

# macros by role
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^group\[(\d)\]\.lane\[(\d)\]\.u_key\.} $name -> group lane]} {
    dict set macros key$lane $group $inst
  } elseif {[regexp {^group\[(\d)\]\.u_(payload|code)\.} $name -> group kind]} {
    dict set macros $kind $group $inst
  } else {
    check 0 "macro $name has a role"
  }
}
set columns {code key0 key1 key2 key3 payload}
set complete 1
foreach column $columns {
  foreach group {0 1} {
    if {![dict exists $macros $column $group]} {
      check 0 "macro $column of group $group exists"
      set complete 0
    }
  }
}
if {!$complete} {
  puts "FAILED $failures"
  exit 1
}

# pairs: group 0 mirrored on the left, group 1 unmirrored on the right, a channel between
set halo [setting MACRO_HALO]
set channel_min $target_channel
set north {}
set south {}
foreach column $columns {
  set left [dict get $macros $column 0]
  set right [dict get $macros $column 1]
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  check {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"} \
    "$column pair: group 0 MY with pins east, group 1 R0 with pins west ([$left getOrient], [$right getOrient])"
  check {[$left getPlacementStatus] in {FIRM LOCKED COVER} && [$right getPlacementStatus] in {FIRM LOCKED COVER}} \
    "$column pair is fixed"
  set channel [um [expr {[$right_box xMin] - [$left_box xMax]}]]
  check {$channel >= $channel_min} [format "$column pair faces across a %.3f um channel (at least %s)" $channel $channel_min]
  check {[$left_box yMin] == [$right_box yMin]} "$column pair's macros stand level"
  if {[$left_box yMax] == [$core yMax]} {
    lappend north $column
  } elseif {[$left_box yMin] == [$core yMin]} {
    lappend south $column
  } else {
    check 0 "$column pair is flush with the north or the south core edge"
  }
}

# band order: all six north, west to east; or code and payload south when the core is narrow
set pair_width [expr {2 * [um [[[dict get $macros code 0] getMaster] getWidth]] + [setting MACRO_CHANNEL_MIN]}]
set fits [expr {[um [$core dx]] >= 6 * $pair_width}]
if {$fits} {
  check {$north eq $columns} "all six pairs flush with the north edge ($north)"
} else {
  check {$north eq {key0 key1 key2 key3} && $south eq {code payload}} \
    "key pairs north, code and payload pairs south, as the narrow core needs"
}
set previous ""
foreach column $north {
  set box [[dict get $macros $column 0] getBBox]
  if {$previous ne ""} {
    set previous_box [[dict get $macros $previous 1] getBBox]
    check {[$box xMin] >= [$previous_box xMax]} "$column pair lies east of $previous"
    if {$fits} {
      check {[$box xMin] == [$previous_box xMax]} "$column pair's back abuts $previous"
    }
  }
  set previous $column
}

# keep-outs: no cell within the halo of a macro, and the channels no fuller than their blockages allow
set halo_dbu [expr {int(round($halo * $dbu))}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {column pair} $macros {
    foreach macro [dict values $pair] {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $halo_dbu && [$box xMin] < [$keepout xMax] + $halo_dbu &&
          [$box yMax] > [$keepout yMin] - $halo_dbu && [$box yMin] < [$keepout yMax] + $halo_dbu} {
        incr intruders
      }
    }
  }
}
check {$intruders == 0} "no cell within $halo um of a macro ($intruders found)"

foreach column $columns {
  set left_box [[dict get $macros $column 0] getBBox]
  set right_box [[dict get $macros $column 1] getBBox]
  set x1 [expr {[$left_box xMax] + $halo_dbu}]
  set x2 [expr {[$right_box xMin] - $halo_dbu}]
  set y1 [$left_box yMin]
  set y2 [$left_box yMax]
  set filled 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isEndCap] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER" \
        || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      set filled [expr {$filled + double([$box getDX]) * [$box getDY]}]
    }
  }
  set density [expr {$filled / (double($x2 - $x1) * ($y2 - $y1))}]
  check {$density <= [setting MACRO_CHANNEL_DENSITY] + 0.05} [format "$column channel %.0f%% full, blockage %.0f%%" \
    [expr {100 * $density}] [expr {100 * [setting MACRO_CHANNEL_DENSITY]}]]
}

# pins: records and credits west, records out east, the rest south; west and east below the band
set band_bottom [[dict get $macros key0 0] getBBox]
set band_bottom [$band_bottom yMin]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match s_axis_* $name] || [string match credit_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $band_bottom}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $band_bottom}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check {[llength $misplaced] == 0} "every pin on its side, below the band where it must be, on M1 to M7 ([lrange $misplaced 0 5])"

# scan: every flop except the four reset-synchronizer flops is a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain [string map {\\ ""} [$inst getName]]
  }
}
set synchronizers [lsearch -all -inline -regexp $plain {^u_(core|apb)_reset\.}]
check {[llength $plain] == 4 && [llength $synchronizers] == 4} \
  "[llength $scan_flops] scan flops; the only plain flops are the four reset-synchronizer flops ([lrange $plain 0 5])"

# chains, once they are stitched: 16 from scan_in to scan_out covering every scan flop
# the scan input and the port that a net reaches, through buffers and inverters
proc chain_step {net} {
  set scan_input ""
  set port [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set scan_input $inst
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      lassign [chain_step [[$inst findITerm Y] getNet]] inner_input inner_port
      if {$inner_input ne ""} {
        set scan_input $inner_input
      }
      set port [expr {$port || $inner_port}]
    }
  }
  return [list $scan_input $port]
}

set stitched 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  if {[lindex [chain_step [[$block findBTerm "scan_in\[$chain\]"] getNet]] 0] ne ""} {
    set stitched 1
  }
}
if {$stitched} {
  set chains 0
  set covered 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set reaches_out 0
    while {$length <= [llength $scan_flops]} {
      lassign [chain_step $net] next reaches_out
      if {$next eq ""} {
        break
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$length > 0 && $reaches_out} {
      incr chains
      incr covered $length
    }
  }
  check {$chains == $target_chains && $covered == [llength $scan_flops]} "$chains chains from scan_in to scan_out hold $covered of [llength $scan_flops] scan flops"
} else {
  puts "NOTE  scan chains are not stitched yet, so their count is not checked"
}

if {$failures > 0} {
  puts "FAILED $failures"
  exit 1
}
puts "ALL PASSED"
