# Bad input for the SLVT share check: a copy of a database with 40% of its cells on SLVT
read_db $::env(IN_ODB)
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
set wanted [expr {int(0.40 * [llength $cells])}]

# LVT and RVT cells move to their SLVT twins, which share the footprint
set slvt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr slvt
    }
  }
}
puts "SLVT cells: $slvt of [llength $cells]"
write_db $::env(OUT_ODB)
