# SLVT on the failing paths
# Every cell on a path with less than the margin of slack moves to its SLVT twin, which has
# the same footprint, so placement and routes stay as they are. The swap stops at the share
# of SLVT cells given, below the specification's 35%, to leave room for later repair. With a
# hold floor, a cell whose output has less hold slack than the floor stays as it is.
proc hold_slack {name} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value ne "INF"} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

proc swap_to_slvt {margin share {hold_floor ""} {passes 4} {paths 1}} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set limit [expr {int($share * $cells)}]

  set total 0
  for {set pass 1} {$pass <= $passes && $slvt < $limit} {incr pass} {
    # worst paths first, so that the limit leaves out the least critical cells
    set names [dict create]
    set ranked {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count $paths] {
      lappend ranked [list [get_property $path slack] $path]
    }
    foreach entry [lsort -real -index 0 $ranked] {
      set path [lindex $entry 1]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }

    set swapped 0
    foreach name [dict keys $names] {
      if {$slvt >= $limit} {
        break
      }
      # the timer's names drop the escapes that the database keeps on hierarchy brackets
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
      }
      if {$inst eq "NULL" || ![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
        continue
      }
      if {$hold_floor ne "" && [hold_slack $name] < $hold_floor} {
        continue
      }
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
        incr slvt
      }
    }
    puts [format "SLVT swap pass %d: %d cells on failing paths, %d swapped, SLVT %d of %d cells (%.1f%%)" \
      $pass [dict size $names] $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# Drivers of nets over the slew limit move to their SLVT twins, which keep the footprint
proc swap_slew_drivers {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach scene $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene $scene
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$inst eq "NULL" || ![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swapped
  }
  puts "Slew: [dict size $drivers] drivers of pins over the limit, $swapped moved to SLVT"
  return $swapped
}
