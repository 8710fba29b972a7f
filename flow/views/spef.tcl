# Parasitics of a routed database, one SPEF a corner

set odb $::env(VIEW_ODB)
set rules $::env(VIEW_RCX_RULES)
foreach input [list $odb $rules] {
  if {![file exists $input]} {
    error "spef: no file at $input"
  }
}
read_db $odb

# The platform's rules hold one process corner, so the SPEF is the same at every corner and only
# the cell libraries differ between them. It is written under each corner's name all the same,
# because the chip reads one SPEF a corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

foreach corner $::env(VIEW_CORNERS) {
  write_spef $::env(VIEW_STEM)_$corner.spef
}
