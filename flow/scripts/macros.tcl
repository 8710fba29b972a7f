# Macro band along the north core edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# macros by role: column name -> group -> instance
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^group\[(\d)\]\.lane\[(\d)\]\.u_key\.} $name -> group lane]} {
    dict set macros key$lane $group $inst
  } elseif {[regexp {^group\[(\d)\]\.u_(payload|code)\.} $name -> group kind]} {
    dict set macros $kind $group $inst
  } else {
    utl::error FLW 700 "Macro [$inst getName] has no place in the band"
  }
}
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Each pair holds one lane of both groups: group 0 on the left, mirrored so that its pins
# face east, and group 1 on the right with its pins facing west across the channel.
proc place_pair {macros column x y macro_width channel} {
  place_macro -macro_name [[dict get $macros $column 0] getName] \
    -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $macros $column 1] getName] \
    -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set core_width [expr {$core_x2 - $core_x1}]
set band_y [expr {$core_y2 - $macro_height}]
set pair_count [dict size $macros]
set channel_min $::env(MACRO_CHANNEL_MIN)
set band_width [expr {$pair_count * (2 * $macro_width + $channel_min)}]

if {$core_width >= $band_width} {
  # All six pairs fit: the channels share the spare width, so no sliver is left at the ends.
  set channel [snap_down [expr {($core_width - 2 * $pair_count * $macro_width) / $pair_count}] $site_width]
  set pitch [expr {2 * $macro_width + $channel}]
  set x $core_x1
  foreach column {code key0 key1 key2 key3 payload} {
    place_pair $macros $column $x $band_y $macro_width $channel
    set x [expr {$x + $pitch}]
  }
  set layout north
} else {
  # Too narrow: the key pairs stay north, centred over the resolvers, and the code and
  # payload pairs go to the south corners, either side of the APB and clock pins.
  set channel [expr {ceil($channel_min / $site_width - 1e-6) * $site_width}]
  set pitch [expr {2 * $macro_width + $channel}]
  set x [snap_down [expr {($core_x1 + $core_x2 - 4 * $pitch) / 2}] $site_width]
  foreach column {key0 key1 key2 key3} {
    place_pair $macros $column $x $band_y $macro_width $channel
    set x [expr {$x + $pitch}]
  }
  place_pair $macros code $core_x1 $core_y1 $macro_width $channel
  place_pair $macros payload [expr {$core_x2 - $pitch}] $core_y1 $macro_width $channel
  set layout split
}

set macro_insts {}
dict for {column pair} $macros {
  foreach inst [dict values $pair] {
    $inst setPlacementStatus FIRM
    lappend macro_insts $inst
  }
}

# The channel is where each lane's write data, read multiplexers and the macros' hold buffers
# go, so ordinary logic may fill only part of it.
foreach inst $macro_insts {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {double([$box xMax]) / $dbu + $::env(MACRO_HALO)}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {$x1 + $channel - 2 * $::env(MACRO_HALO)}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density [expr {100 * $::env(MACRO_CHANNEL_DENSITY)}]
}

puts [format "Macros: %s layout, channel %.3f um, band from y = %.3f um" $layout $channel $band_y]
