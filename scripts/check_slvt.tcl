# Share of SLVT cells in a routed database
set limit_pct 35.0

if {![info exists ::env(FINAL_ODB)] || ![file readable $::env(FINAL_ODB)]} {
  puts "SLVT FAIL: FINAL_ODB does not name a readable database"
  exit 1
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SLVT FAIL: $::env(FINAL_ODB) holds no design"
  exit 1
}

# Cells counted are those of LEF class CORE: logic, flops, clock gates and every buffer,
# the clock tree's and repair's included. Tie cells, well taps, fill, decap and macros are
# left out, so the share is that of the netlist's working cells.
array set flavour_count {RVT 0 LVT 0 SLVT 0}
array set left_out {}
set unknown {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ne "CORE"} {
    incr left_out($type)
    continue
  }
  incr cells
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { incr flavour_count(SLVT) }
    {_ASAP7_75t_L$} { incr flavour_count(LVT) }
    {_ASAP7_75t_R$} { incr flavour_count(RVT) }
    default { lappend unknown [$master getName] }
  }
}

set skipped {}
foreach type [lsort [array names left_out]] {
  lappend skipped "$left_out($type) $type"
}
puts "counted: $cells cells of class CORE"
puts "left out, by LEF class: [join $skipped {, }]"
foreach flavour {RVT LVT SLVT} {
  puts [format "%-4s %6d cells, %5.1f%%" $flavour $flavour_count($flavour) \
    [expr {$cells ? 100.0 * $flavour_count($flavour) / $cells : 0.0}]]
}

if {$cells == 0} {
  puts "SLVT FAIL: no cells of class CORE in $::env(FINAL_ODB)"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "SLVT FAIL: [llength $unknown] cells of no known threshold flavour ([lrange [lsort -unique $unknown] 0 4])"
  exit 1
}
set share [expr {100.0 * $flavour_count(SLVT) / $cells}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "SLVT %s: %d of %d cells (%.1f%%), limit %.0f%%" $verdict $flavour_count(SLVT) $cells $share $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
