# Liberty timing model of a routed database at one corner

set corner $::env(VIEW_CORNER)
set here [file dirname [file normalize [info script]]]
source [file join $here corner.tcl]

# One corner a session. With several loaded, every model gets the slow corner's clock to output.
load_corner "liberty $corner" $corner $::env(VIEW_ODB) $::env(VIEW_STEM)_$corner.spef
source [file join $here views.sdc]

set liberty $::env(VIEW_STEM)_$corner.lib
write_timing_model -library_name firenze_msu_$corner -cell_name firenze_msu $liberty

# The model lists the supplies as plain inputs. They are rewritten as supply pins at the corner's
# voltage, so that the Liberty agrees with the LEF, where they are power and ground pins.
set in [open $liberty]
set text [read $in]
close $in
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "liberty $corner: no nominal voltage in $liberty"
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pattern "    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n"
  set pg_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }\n"
  if {[regsub $pattern $text $pg_pin text] != 1} {
    error "liberty $corner: supply $name not found as a pin in $liberty"
  }
  append supplies "  voltage_map ($name, $level);\n"
}
regsub {(  nom_voltage[^\n]*\n)} $text "\\1$supplies" text
set out [open $liberty w]
puts -nonewline $out $text
close $out
