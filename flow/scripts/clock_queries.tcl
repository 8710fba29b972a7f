# Queries on a routed database with its timer, for the clock ECO stages

# the output pin on a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the timer's pin of a database pin; the timer's names drop the database's escapes
proc timer_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# latest (max) or earliest (min) rising arrival at a timer pin over the corners, in ps
proc pin_arrival_ps {pin {min_max max}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  return [expr {1e12 * [$path arrival]}]
}

proc worst_ps {args} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    utl::error FLW 821 "No timed path for $args."
  }
  return [get_property $path_end slack]
}

proc arrival_ps {iterm} {
  return [pin_arrival_ps [timer_pin $iterm]]
}

# The timer's names drop the escapes that the database keeps on hierarchy brackets.
proc find_inst {name} {
  set inst [$::block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 822 "No instance $name."
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [$::block getDbUnitsPerMicron]}]
}

# Fill comes out for the routing and goes back after it. With it in place, detailed routing
# met 2,687 spacing markers on M1 and M2 and stopped on a pin without access point
# (DRT-1231, run 020's first try).
proc clock_edit_begin {} {
  global_route -start_incremental
  remove_fillers
}

# The touched clock nets are routed again, global then detailed, the fill goes back, and
# the database is written as STEM.odb.
proc clock_edit_end {touched moves stem} {
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  # a report from an earlier run in the same folder must not stand for this one
  file delete -force $::env(REPORTS_DIR)/${stem}_drc.rpt
  if {$moves > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 \
      -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  }
  if {![design_is_routed]} {
    utl::error FLW 823 "The clock ECO $stem left unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/$stem.odb
}
