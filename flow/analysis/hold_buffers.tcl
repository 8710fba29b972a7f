# Hold buffers of a database by the kind of endpoint that each one delays
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hold_kinds.tcl]

set odb $::env(ANALYSIS_ODB)
load_design $odb [file rootname $odb].sdc
set block [ord::get_db_block]

# Hold repair names its cells hold<n>. A chain of them is followed to its end, and a cell
# after the chain is either an endpoint or logic, which is followed on to its endpoints.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_endpoint_cell {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|fakeregfile)} $master]
}

# endpoints below one hold buffer: list of {kind pin} and whether logic came between
proc buffer_endpoints {inst} {
  set found {}
  set through_logic 0
  set frontier [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $frontier] && [dict size $seen] < 200} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list "output port" [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[is_hold_buffer $load]} {
        lappend frontier [[$load findITerm Y] getNet]
      } elseif {[is_endpoint_cell $master]} {
        lappend found [list [pin_kind $master [[$iterm getMTerm] getName]] \
          "[$load getName]/[[$iterm getMTerm] getName]"]
      } else {
        set through_logic 1
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $through_logic]
}

set buffers 0
set by_kind [dict create]
set masters [dict create]
set pins_by_kind [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffers
  lassign [buffer_endpoints $inst] found through_logic
  set kinds [lsort -unique [lmap item $found {lindex $item 0}]]
  if {[llength $kinds] == 0} {
    set kind "no endpoint found"
  } elseif {[llength $kinds] == 1} {
    set kind [lindex $kinds 0]
  } else {
    set kind "mixed: [join $kinds {, }]"
  }
  if {$through_logic} {
    append kind " (through logic)"
  }
  dict incr by_kind $kind
  dict incr masters "$kind|[[$inst getMaster] getName]"
  foreach item $found {
    dict set pins_by_kind [lindex $item 0] [lindex $item 1] 1
  }
}

puts "\nHold buffers of $odb: $buffers"
puts [format "  %-60s %7s" "endpoint kind below the buffer" buffers]
foreach kind [lsort [dict keys $by_kind]] {
  puts [format "  %-60s %7d" $kind [dict get $by_kind $kind]]
}

puts "\nCells by kind"
foreach key [lsort [dict keys $masters]] {
  lassign [split $key |] kind master
  puts [format "  %-60s %-22s %7d" $kind $master [dict get $masters $key]]
}

puts "\nEndpoint pins reached from a hold buffer"
dict for {kind pins} $pins_by_kind {
  puts [format "  %-34s %7d" $kind [dict size $pins]]
}

# all pins of each kind in the design, for the share that needed buffers
set all_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_endpoint_cell $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict incr all_pins [pin_kind $master [[$iterm getMTerm] getName]]
    }
  }
}
puts "\nInput pins of each kind in the design"
dict for {kind count} $all_pins {
  puts [format "  %-34s %7d" $kind $count]
}
