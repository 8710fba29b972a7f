# Netlists of a routed database, without and with supply pins

set odb $::env(VIEW_ODB)
if {![file exists $odb]} {
  error "netlist: no database at $odb"
}
read_db $odb

# Fill, decap and tap cells hold no logic, so the plain netlist leaves them out. The netlist
# with supply pins keeps every cell, for LVS at the chip.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(VIEW_STEM).v
write_verilog -include_pwr_gnd $::env(VIEW_STEM)_pg.v
