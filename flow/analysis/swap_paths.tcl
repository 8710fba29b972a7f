# SLVT swap trial over many paths an endpoint, one corner a session (run 036)
#
# The flow's SLVT stage (flow/scripts/vt_swap.tcl) takes one path an endpoint, and a key
# macro's 64 read-data bits each have their own first cells, so a round reaches only a few
# of the parallel paths into an endpoint. This trial takes up to SWAP_PATHS paths an
# endpoint. It runs as a pair of sessions a round, each with one corner's Liberty
# (make orfs-run CORNERS=slow, then CORNERS=fast), on a copy of a routed database:
#
#   SWAP_ODB    database in RESULTS_DIR, with the SDC SWAP_SDC and the SPEF SWAP_SPEF beside it
#   SWAP_LIST   file of the instances swapped so far, one name a line (made when missing)
#   SWAP_PASS   setup: applies the list, reports setup, and writes to SWAP_LIST.candidates
#               the LVT and RVT cells on paths with less than SWAP_MARGIN ps of slack;
#               hold: applies the list and the candidates, undoes every swap on a path
#               with less than SWAP_HOLD_MARGIN ps of hold slack, reports hold and writes
#               the list again
#
# Nothing is written to the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SWAP_ODB) $::env(SWAP_SDC)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
read_spef $::env(RESULTS_DIR)/$::env(SWAP_SPEF)
set block [ord::get_db_block]

proc db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  return $inst
}

proc read_names {file} {
  set names {}
  if {[file exists $file]} {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[llength $line] > 0} {
        lappend names [lindex $line 0]
      }
    }
    close $handle
  }
  return $names
}

# swaps a list to SLVT; returns a dict of name to the master it had
proc swap_all {names} {
  set swapped [dict create]
  foreach name $names {
    set inst [db_inst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 851 "No instance $name in the swap list."
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $swapped $name] && [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL twin]} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      dict set swapped $name $master
    }
  }
  return $swapped
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $cells]
}

proc share {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  return [format "SLVT %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

set list $::env(SWAP_LIST)
set candidates $list.candidates
if {$::env(SWAP_PASS) eq "setup"} {
  set swapped [swap_all [read_names $list]]
  puts "Swap list: [dict size $swapped] cells; [share]"
  report_worst_slack -max -digits 2
  report_tns -digits 1
  set found [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(SWAP_MARGIN) \
                  -group_path_count 1000000 -endpoint_path_count $::env(SWAP_PATHS)] {
    foreach name [path_cells $path] {
      set inst [db_inst $name]
      if {$inst ne "NULL" && [regexp {_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
        dict set found $name 1
      }
    }
  }
  set handle [open $candidates w]
  puts $handle [join [dict keys $found] \n]
  close $handle
  puts "Candidates: [dict size $found]"
} elseif {$::env(SWAP_PASS) eq "hold"} {
  set swapped [swap_all [concat [read_names $list] [read_names $candidates]]]
  puts "Swapped: [dict size $swapped] cells"
  report_worst_slack -min -digits 2
  set undone 0
  foreach path [find_timing_paths -path_delay min -slack_max $::env(SWAP_HOLD_MARGIN) \
                  -group_path_count 100000 -endpoint_path_count 4] {
    foreach name [path_cells $path] {
      if {[dict exists $swapped $name]} {
        [db_inst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
        dict unset swapped $name
        incr undone
      }
    }
  }
  puts "Undone on hold paths under $::env(SWAP_HOLD_MARGIN) ps: $undone"
  report_worst_slack -min -digits 2
  set handle [open $list w]
  puts $handle [join [dict keys $swapped] \n]
  close $handle
} else {
  utl::error FLW 852 "SWAP_PASS is setup or hold, not $::env(SWAP_PASS)."
}
