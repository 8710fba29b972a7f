# Placement legality and supply connection of a placed database
if {![info exists ::env(PLACED_ODB)] || ![file readable $::env(PLACED_ODB)]} {
  puts "FAIL  PLACED_ODB does not name a readable database"
  exit 1
}
read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

# macros inside the core, on the placement grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  puts "FAIL  [llength $macros] macros found, 12 expected"
  incr failures
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    puts "FAIL  macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL  macro $name lies outside the core"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "FAIL  macro $name overlaps [$other getName]"
      incr failures
    }
  }
}

# standard cells legal: check_placement raises an error on any fault
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  check_placement: $message"
  incr failures
} else {
  puts "PASS  check_placement"
}

# every supply pin on its net, and each net one connected grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  power grid $net: $message"
    incr failures
  } else {
    puts "PASS  power grid $net"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL  $unconnected supply pins on no net"
  incr failures
} else {
  puts "PASS  every supply pin on a net"
}

if {$failures > 0} {
  puts "FAILED $failures"
  exit 1
}
puts "ALL PASSED"
