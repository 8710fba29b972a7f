# The router's marker report read for the marker repair stage (eco_markers.tcl), in both
# revisions, and for its test (tests/eco/read_markers_test.tcl).

# The router's markers in a report, the nets to route again, and the shorts between nets.
# Routed again are every signal net that a marker names, the clock nets of a marker that
# names only clock nets, and the clock nets of a short against a supply net. A clock net in
# a marker with a signal net is left, since the signal net moves. A clock net in a spacing
# or end-of-line marker against a supply net keeps its wires, since those markers are the
# tree's non-default spacing, which sign-off holds to the LEF's spacing and passes (run 029:
# six such markers on root nets of the tree); a short against a supply net is a short in
# sign-off's LVS (run 031: VSS to clknet_0_clk_resolver_regs on M4), so that clock net is
# routed again. Names keep their backslashes, as the database has them.
# With scope "confirmed" only the nets of Short markers that name two nets or more and of
# cut rule markers are routed again: revision A's own routing leaves about 2,000 metal
# spacing and end-of-line markers, most of them on the clock tree's nets (against the supply
# rails or within one net) under the tree's non-default rule, that sign-off holds to the
# LEF's spacing and does not confirm (runs 020, 022, 025); routing those nets again after
# the last skew round would move the tree's delays (run 032's reader picked 317 nets there,
# and 146 with the metal markers on one net alone). A cut rule is the same under any wire
# rule, and sign-off's routing check holds it (run 032: cut spacing on V5 between two vias
# of delaynet_30_clk).
# Scope "signal" takes what "confirmed" takes, and also every other marker but a recheck that
# names a signal net beside a supply net or another signal net: a signal net has no
# non-default rule, so sign-off holds its spacing and end-of-line rules as the router does
# (run 035: VSS to net23406 on M3 in the router's report after each of the three rounds of
# revision B's repair, and in sign-off's routing check). Their places count as those of cut
# rule markers: keep-outs over them, and a round that leaves one routes again.
# Returns {markers touched shorts places cuts}: the marker count, a dict of the nets, the
# count of Short markers that name two nets or more, the place of each such short as
# {layer xmin ymin xmax ymax} in microns, and in the same form the places of the cut rule
# markers (and in scope signal of the markers on signal nets) whose nets are routed again.
proc read_markers {report {scope all}} {
  if {$scope ni {all confirmed signal}} {
    utl::error FLW 838 "Unknown marker scope $scope (all, confirmed or signal)."
  }
  if {![file exists $report]} {
    utl::error FLW 831 "No router report at $report."
  }
  set touched [dict create]
  set markers 0
  set shorts 0
  set places {}
  set cuts {}
  set short 0
  set cut 0
  set routed 0
  set clean 0
  set type ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {$line eq "no markers: detailed routing ended without violations"} {
      set clean 1
      continue
    }
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set type [string trim $type]
      set short 0
      set cut [string match -nocase *cut* $type]
      set routed 0
      incr markers
      continue
    }
    set number {(-?[0-9.]+)}
    if {[regexp "^\\s*bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\) on Layer (\\S+)" \
           $line -> xmin ymin xmax ymax layer]} {
      if {$short} {
        lappend places [list $layer $xmin $ymin $xmax $ymax]
      }
      if {$cut && $routed} {
        lappend cuts [list $layer $xmin $ymin $xmax $ymax]
      }
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set kinds [dict create]
    set names [dict create]
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.*)$} $source -> name]} {
        continue
      }
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 832 "Net $name of a router marker is not in the database."
      }
      dict lappend kinds [$net getSigType] $net
      dict set names $name 1
    }
    set supply [expr {[dict exists $kinds POWER] || [dict exists $kinds GROUND]}]
    set short [expr {$type eq "Short" && [dict size $names] > 1}]
    if {$scope eq "signal" && !$short && $type ne "Recheck" && [dict exists $kinds SIGNAL]
        && ($supply || [llength [dict get $kinds SIGNAL]] > 1)} {
      set cut 1
    }
    if {$short} {
      incr shorts
    } elseif {$scope in {confirmed signal} && !$cut} {
      continue
    }
    foreach net [expr {[dict exists $kinds SIGNAL] ? [dict get $kinds SIGNAL] : {}}] {
      dict set touched $net 1
      set routed 1
    }
    if {![dict exists $kinds SIGNAL] && [dict exists $kinds CLOCK] && (!$supply || $short)} {
      foreach net [dict get $kinds CLOCK] {
        dict set touched $net 1
        set routed 1
      }
    }
  }
  close $handle
  if {$markers == 0 && !$clean} {
    utl::error FLW 833 "No marker read from the router report $report."
  }
  if {[llength $places] != $shorts} {
    utl::error FLW 839 "$shorts shorts between nets in $report, but [llength $places] places read."
  }
  return [list $markers $touched $shorts $places $cuts]
}
