# Revision B: the router's marker report read for the marker repair stage (revb_markers.tcl)
# and for its test (tests/eco/read_markers_test.tcl).

# The router's markers in a report, and the nets to route again: every signal net that a
# marker names, and the clock nets of a marker that names only clock nets. A clock net in a
# marker with a signal net is left, since the signal net moves; one against a supply net
# keeps its wires, since those markers are the tree's non-default spacing, which sign-off
# holds to the LEF's spacing and passes (run 029: six such markers on root nets of the
# tree). Names keep their backslashes, as the database has them.
proc read_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 831 "No router report at $report."
  }
  set touched [dict create]
  set markers 0
  set clean 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {$line eq "no markers: detailed routing ended without violations"} {
      set clean 1
      continue
    }
    if {[regexp {^violation type: } $line]} {
      incr markers
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set kinds [dict create]
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.*)$} $source -> name]} {
        continue
      }
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 832 "Net $name of a router marker is not in the database."
      }
      dict lappend kinds [$net getSigType] $net
    }
    foreach net [expr {[dict exists $kinds SIGNAL] ? [dict get $kinds SIGNAL] : {}}] {
      dict set touched $net 1
    }
    if {![dict exists $kinds SIGNAL] && ![dict exists $kinds POWER] && ![dict exists $kinds GROUND] \
        && [dict exists $kinds CLOCK]} {
      foreach net [dict get $kinds CLOCK] {
        dict set touched $net 1
      }
    }
  }
  close $handle
  if {$markers == 0 && !$clean} {
    utl::error FLW 833 "No marker read from the router report $report."
  }
  return [list $markers $touched]
}
