# Loading of one corner: its libraries, the routed database and the corner's parasitics

proc load_corner {step corner odb spef args} {
  foreach input [list {*}$::env(VIEW_LIBS_$corner) $odb $spef {*}$args] {
    if {![file exists $input]} {
      error "$step: no file at $input"
    }
  }

  suppress_message STA 1212
  foreach library $::env(VIEW_LIBS_$corner) {
    read_liberty $library
  }
  read_db $odb
  read_spef $spef
}
