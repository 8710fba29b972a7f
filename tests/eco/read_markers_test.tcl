# Test of the router marker reader of revision B's marker repair stage
# (eco/revb_markers_read.tcl) on the reports in tests/cases/markers, in a small database
# made here with the nets that the reports name. Run: openroad -exit -no_init THIS_FILE.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root eco revb_markers_read.tcl]
set cases [file join $root tests cases markers]

set db [ord::get_db]
set tech [odb::dbTech_create $db tech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
foreach {name type} {VDD POWER VSS GROUND sig_a SIGNAL {sig\[3\]} SIGNAL
                     clk_leaf_a CLOCK clk_leaf_b CLOCK clk_root CLOCK} {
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
lassign [read_markers [file join $cases run029_like.rpt]] markers touched
expect "markers read" $markers 5
expect "nets to route again" [names $touched] [lsort {sig_a clk_leaf_a clk_leaf_b {sig\[3\]}}]

lassign [read_markers [file join $cases clean.rpt]] markers touched
expect "clean routing: markers" $markers 0
expect "clean routing: nets" [dict size $touched] 0

expect_error "empty report" [file join $cases empty.rpt] 0833
expect_error "missing report" [file join $cases no_such_report.rpt] 0831
expect_error "net not in the database" [file join $cases unknown_net.rpt] 0832

if {$failures > 0} {
  puts "TEST FAIL read_markers: $failures"
  exit 1
}
puts "TEST PASS read_markers"
