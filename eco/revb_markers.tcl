# Revision B: the markers that the ECO's detailed routing left, mended on its routed database.
#
# The router's report of the ECO stage (5_revb_drc.rpt) lists its last markers. The nets
# that read_markers below picks have their wires destroyed and are routed again, global
# then detailed, with the fill out; nothing else changes. The fill comes
# back afterwards cell for cell, with its old names and places, since no cell moves here.
# Run 029's ECO routing left 26 markers after its four iterations, and sign-off confirmed
# ten of them (a short of a signal net to VDD on M3, end-of-line and spacing rules on M2
# and M3), on six signal nets and on two clock nets against each other (_058384_ and
# _058386_, end of line on M2).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_revb.odb reva_final.sdc

set block [ord::get_db_block]

source [file join [file dirname [info script]] revb_markers_read.tcl]

# The ECO stage writes its own line in the report when its routing ended without markers
# (eco/revb.tcl); then nothing is routed again and the database is written as it is.
lassign [read_markers $::env(REPORTS_DIR)/5_revb_drc.rpt] markers touched
puts "Router markers read: $markers; nets to route again: [dict size $touched]"
foreach net [dict keys $touched] {
  puts "Routed again: [$net getName]"
}

if {[dict size $touched] > 0} {
  set fill_records {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill_records [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  global_route -start_incremental
  remove_fillers
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_revb_markers.rpt
  file delete -force $::env(REPORTS_DIR)/5_revb_markers_drc.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_revb_markers_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  if {![design_is_routed]} {
    utl::error FLW 834 "The marker repair left unrouted nets."
  }
  foreach record $fill_records {
    lassign $record name master x y orient
    set fill [odb::dbInst_create $block $master $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
  }
  # the router writes no report when it ends without markers
  if {[file exists $::env(REPORTS_DIR)/5_revb_markers_drc.rpt]} {
    lassign [read_markers $::env(REPORTS_DIR)/5_revb_markers_drc.rpt] markers_after touched_after
    puts "Router markers after the repair: $markers_after; nets to route again: [dict size $touched_after]"
  } else {
    puts "Router markers after the repair: no report written"
  }
  puts "Fill put back: [llength $fill_records] cells"
  check_placement -verbose
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/5_5_revb_markers.odb
