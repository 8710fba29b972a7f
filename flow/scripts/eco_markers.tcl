# Marker repair on a routed database, in both revisions: the markers that the last
# routing left, mended.
#
#   MARKERS_INPUT    database in RESULTS_DIR (revision A: 5_9_ports.odb; B: 5_5_revb.odb)
#   MARKERS_SDC      its constraints in RESULTS_DIR
#   MARKERS_REPORTS  router reports in REPORTS_DIR, newest routing first; the first that
#                    exists is read (a clock ECO that moved nothing writes none)
#   MARKERS_OUTPUT   stem of the database written and of this stage's router report
#   MARKERS_SCOPE    all: the nets of every marker that read_markers picks (revision B's
#                    ECO routing); confirmed: the nets of shorts between nets and of
#                    markers on one net alone (revision A); signal: those and the nets of
#                    markers on signal nets (revision B's second repair; markers_read.tcl)
#   MARKERS_CHECK_SCOPE  the scope in which each round's own report and the earlier rounds'
#                    reports are read; confirmed when unset
#   MARKERS_ROUND    this round, from 1 (below)
#
# The nets that read_markers picks (markers_read.tcl) have their wires destroyed and are
# routed again, global then detailed, with the fill out; nothing else changes. The fill
# comes back afterwards cell for cell, with its old names and places, since no cell moves
# here. A short that the routing leaves gets a keep-out in the next round, up to
# MARKERS_ROUNDS rounds; the stage stops when a short between nets is left after them,
# since sign-off's LVS fails on it.
# Run 029's revision B ECO routing left 26 markers after its four iterations, and sign-off
# confirmed ten of them (a short of a signal net to VDD on M3, end-of-line and spacing rules
# on M2 and M3), on six signal nets and on two clock nets against each other. Run 031's
# revision A left one short after its first skew round, VSS to clknet_0_clk_resolver_regs on
# M4, the net that a resolver register's clock had moved onto; sign-off's LVS failed on it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MARKERS_INPUT) $::env(MARKERS_SDC)

set block [ord::get_db_block]
set stem $::env(MARKERS_OUTPUT)

source [file join [file dirname [info script]] markers_read.tcl]

set report ""
foreach name $::env(MARKERS_REPORTS) {
  if {[file exists $::env(REPORTS_DIR)/$name]} {
    set report $::env(REPORTS_DIR)/$name
    break
  }
}
if {$report eq ""} {
  utl::error FLW 836 "None of the router reports $::env(MARKERS_REPORTS) is in $::env(REPORTS_DIR)."
}
# An ECO stage writes its own line in the report when its routing ended without markers
# (eco/revb.tcl); then nothing is routed again and the database is written as it is.
lassign [read_markers $report $::env(MARKERS_SCOPE)] markers touched shorts places cuts
puts "Router report read: [file tail $report]"
puts "Marker scope: $::env(MARKERS_SCOPE)"
puts "Router markers read: $markers; shorts between nets: $shorts; cut and signal rule markers: [llength $cuts]; nets to route again: [dict size $touched]"
foreach net [dict keys $touched] {
  puts "Routed again: [$net getName]"
}

# The routing of a round: the fill out, the nets' wires destroyed, global route, then
# detailed routing with a keep-out over the place of every short and cut rule marker so far
# (in scope signal, of every marker on a signal net too); returns the router's report, or ""
# when it wrote none (no markers).
proc route_round {touched places round} {
  global block stem
  global_route -start_incremental
  remove_fillers
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # A keep-out on the short's layer over its place, one pitch wider on each side, for this
  # routing only: routed again without it, run 031's clock net took the same M4 jog across
  # the VSS via stack on a rail row and the router left the same short after two iterations
  # (run 032's first repair). Two pitches wider overlapped two neighbours' M4 wires.
  # A cut layer has no pitch of its own, so its keep-out takes the pitch of the metal above:
  # routed again without one, run 033's net21619 put its V3 vias back at the place of its
  # cut spacing marker.
  set keepouts {}
  set dbu [$block getDbUnitsPerMicron]
  foreach place $places {
    lassign $place name xmin ymin xmax ymax
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 840 "Layer $name of a router marker is not in the technology."
    }
    set margin [$layer getPitch]
    if {$margin == 0 && [$layer getType] eq "CUT"} {
      set margin [[$layer getUpperLayer] getPitch]
    }
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {round($xmin * $dbu) - $margin}] [expr {round($ymin * $dbu) - $margin}] \
      [expr {round($xmax * $dbu) + $margin}] [expr {round($ymax * $dbu) + $margin}]]
    puts "Round $round, keep-out: $name $xmin $ymin $xmax $ymax, $margin database units wider"
  }
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${stem}_$round.rpt
  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(MARKERS_ROUTE_END_ITERATION)
  if {![design_is_routed]} {
    utl::error FLW 834 "The marker repair left unrouted nets."
  }
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  # the router writes no report when it ends without markers
  if {[file exists $report] && [file size $report] > 0} {
    file copy -force $report $::env(REPORTS_DIR)/${stem}_drc_$round.rpt
    return $report
  }
  return ""
}

# Rounds, each in a session of its own (MARKERS_ROUND, from the make rule): every round
# starts from MARKERS_INPUT and routes the nets of the first report again, with keep-outs over
# the shorts and cut rule markers of that report and of every earlier round's report
# (${stem}_drc_N.rpt). Run
# 032 ran its rounds in one session: the second round's routing, with a keep-out over the
# first round's short, left that short in the same place to the nanometre, where a new
# session had honoured the keep-out of the first. A round that leaves a short or a cut rule
# marker writes no database, and make runs the next round. A short left by the last round
# stops the stage, since LVS fails on it; a cut marker left by the last round stays in the
# database written, for sign-off's routing check to report.
set round $::env(MARKERS_ROUND)
set check_scope confirmed
if {[info exists ::env(MARKERS_CHECK_SCOPE)]} {
  set check_scope $::env(MARKERS_CHECK_SCOPE)
}
if {$round == 1} {
  foreach old [glob -nocomplain $::env(REPORTS_DIR)/${stem}_drc_*.rpt] {
    file delete -force $old
  }
}
for {set earlier 1} {$earlier < $round} {incr earlier} {
  set earlier_report $::env(REPORTS_DIR)/${stem}_drc_$earlier.rpt
  if {![file exists $earlier_report]} {
    utl::error FLW 841 "Round $round of the marker repair needs round $earlier's report $earlier_report."
  }
  lassign [read_markers $earlier_report $check_scope] earlier_markers earlier_touched earlier_shorts earlier_places earlier_cuts
  foreach place [concat $earlier_places $earlier_cuts] {
    if {$place ni $places} {
      lappend places $place
    }
  }
  foreach net [dict keys $earlier_touched] {
    dict set touched $net 1
  }
}
if {[dict size $touched] > 0} {
  set fill_records {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill_records [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach place $cuts {
    if {$place ni $places} {
      lappend places $place
    }
  }
  set after_report [route_round $touched $places $round]
  if {$after_report eq ""} {
    puts "Round $round, router markers after the repair: no report written"
  } else {
    lassign [read_markers $after_report $check_scope] markers_after touched_after shorts_after places_after cuts_after
    puts "Round $round, router markers after the repair: $markers_after; shorts between nets: $shorts_after; cut and signal rule markers: [llength $cuts_after]"
    foreach place $places_after {
      puts "Round $round, short left: $place"
    }
    foreach place $cuts_after {
      puts "Round $round, cut or signal rule marker left: $place"
    }
    if {$shorts_after > 0} {
      if {$round >= $::env(MARKERS_ROUNDS)} {
        utl::error FLW 835 "The marker repair left $shorts_after shorts between nets after $round rounds ($after_report)."
      }
      puts "Round $round leaves shorts: no database written; the next round routes again."
      exit 0
    }
    if {[llength $cuts_after] > 0} {
      if {$round < $::env(MARKERS_ROUNDS)} {
        puts "Round $round leaves cut or signal rule markers: no database written; the next round routes again."
        exit 0
      }
      puts "Round $round is the last and leaves [llength $cuts_after] cut or signal rule markers in the database."
    }
  }
  foreach record $fill_records {
    lassign $record name master x y orient
    set fill [odb::dbInst_create $block $master $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
  }
  puts "Fill put back: [llength $fill_records] cells"
  check_placement -verbose
  global_connect
} elseif {$shorts > 0} {
  utl::error FLW 837 "$shorts shorts between nets in $report and no net to route again."
}
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
