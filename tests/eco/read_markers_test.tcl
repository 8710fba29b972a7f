# Test of the router marker reader of the marker repair stage
# (flow/scripts/markers_read.tcl) on the reports in tests/cases/markers, in a small database
# made here with the nets that the reports name. Run: openroad -exit -no_init THIS_FILE.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow scripts markers_read.tcl]
set cases [file join $root tests cases markers]

set db [ord::get_db]
set tech [odb::dbTech_create $db tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
foreach {name type} {VDD POWER VSS GROUND sig_a SIGNAL {sig\[3\]} SIGNAL
                     clk_leaf_a CLOCK clk_leaf_b CLOCK clk_root CLOCK clk_moved CLOCK} {
  [odb::dbNet_create $block $name] setSigType $type
}

set failures 0
proc expect {label got want} {
  if {$got eq $want} {
    puts "ok    $label: $got"
  } else {
    puts "FAIL  $label: $got, expected $want"
    incr ::failures
  }
}
proc names {touched} {
  set list {}
  foreach net [dict keys $touched] {
    lappend list [$net getName]
  }
  return [lsort $list]
}
proc expect_error {label report code} {
  if {[catch {read_markers $report} message]} {
    expect $label [regexp -- "FLW-$code" $message] 1
  } else {
    expect $label "no error" "FLW-$code"
  }
}

# five markers: a signal net against VDD (the signal net), two clock leaves against each
# other (both), a clock net against VSS and against VDD (none), a clock leaf against a signal net (the
# signal net only)
lassign [read_markers [file join $cases run029_like.rpt]] markers touched shorts places cuts
expect "places of shorts" $places {{M3 84.745 75.87 84.763 75.888}}
expect "places of cut markers" $cuts {}
expect "markers read" $markers 5
expect "nets to route again" [names $touched] [lsort {sig_a clk_leaf_a clk_leaf_b {sig\[3\]}}]
expect "shorts between nets" $shorts 1

# four markers: a short of a clock net to VSS (the clock net), a spacing marker of a clock net
# against VDD (none), a cut spacing marker on one clock net alone (the clock net), a short
# that names one net twice (the net, and no short between nets)
lassign [read_markers [file join $cases run031_like.rpt]] markers touched shorts places cuts
expect "run 031: markers read" $markers 4
expect "run 031: places of shorts" $places {{M4 89.8580 76.1280 89.9620 76.1520}}
expect "run 031: places of cut markers" $cuts {{V5 118.6560 123.8080 118.6800 123.8400}}
expect "run 031: nets to route again" [names $touched] [lsort {clk_moved clk_leaf_a sig_a}]
expect "run 031: shorts between nets" $shorts 1

# the same report with scope confirmed: the clock net of the short and the clock net of the
# cut spacing marker, not the clock net in the spacing marker against VDD nor the net of
# the short that names it twice
lassign [read_markers [file join $cases run031_like.rpt] confirmed] markers touched shorts places cuts
expect "run 031, confirmed: markers read" $markers 4
expect "run 031, confirmed: places of cut markers" $cuts {{V5 118.6560 123.8080 118.6800 123.8400}}
expect "run 031, confirmed: nets to route again" [names $touched] [lsort {clk_moved clk_leaf_a}]
expect "run 031, confirmed: shorts between nets" $shorts 1
# the run029-like report with scope confirmed: the short's signal net alone
lassign [read_markers [file join $cases run029_like.rpt] confirmed] markers touched shorts
expect "run 029, confirmed: nets to route again" [names $touched] sig_a

# six markers after a round of revision B's repair (run 035): spacing of a signal net to VSS
# and end-of-line of two signal nets (both taken in scope signal, with their places), a clock
# net against VDD and against a signal net (the tree's rule, not taken), a recheck and a short
# against the repair's own keep-out (one net: not a short between nets)
lassign [read_markers [file join $cases run035_like.rpt] signal] markers touched shorts places cuts
expect "run 035, signal: markers read" $markers 6
expect "run 035, signal: nets to route again" [names $touched] [lsort {sig_a {sig\[3\]}}]
expect "run 035, signal: shorts between nets" $shorts 0
expect "run 035, signal: places of shorts" $places {}
expect "run 035, signal: places kept out" $cuts \
  {{M3 25.0650 41.0570 25.0740 41.0710} {M2 30.0000 12.0000 30.0180 12.0180}}
# the same report with scope confirmed takes none of them
lassign [read_markers [file join $cases run035_like.rpt] confirmed] markers touched shorts places cuts
expect "run 035, confirmed: nets to route again" [names $touched] {}
expect "run 035, confirmed: places kept out" $cuts {}

lassign [read_markers [file join $cases clean.rpt]] markers touched shorts
expect "clean routing: markers" $markers 0
expect "clean routing: nets" [dict size $touched] 0
expect "clean routing: shorts" $shorts 0

expect_error "empty report" [file join $cases empty.rpt] 0833
expect_error "missing report" [file join $cases no_such_report.rpt] 0831
if {[catch {read_markers [file join $cases clean.rpt] every} message]} {
  expect "unknown scope" [regexp -- "FLW-0838" $message] 1
} else {
  expect "unknown scope" "no error" "FLW-0838"
}
expect_error "short without its place" [file join $cases short_no_place.rpt] 0839
expect_error "net not in the database" [file join $cases unknown_net.rpt] 0832

if {$failures > 0} {
  puts "TEST FAIL read_markers: $failures"
  exit 1
}
puts "TEST PASS read_markers"
