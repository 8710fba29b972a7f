# LEF abstract of a routed database

set odb $::env(VIEW_ODB)
if {![file exists $odb]} {
  error "abstract: no database at $odb"
}
read_db $odb

# Every layer that the block uses is blocked over the whole core. The M9 straps are also the
# VDD and VSS pins that the chip's bumps land on, and the M8 straps below them are blocked.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_STEM).lef
