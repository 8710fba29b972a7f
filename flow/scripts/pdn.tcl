# Power grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 1.62
# M7 at 10.8 um: at 21.6 um the macros' current crowded into the few M7 straps over the band and
# the M6 spans from them to the macro straps, which held most of the drop (run 013).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 5.4

# M8 is denser and wider over the macro band, where the current density is highest.
set macro_height [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getHeight]) / $dbu}]
set band_y [expr {$core_y2 - $macro_height}]
set logic_sets [expr {int(($band_y - $core_y1) / 10.8)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7 \
  -number_of_straps $logic_sets
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.48 \
  -offset [expr {$band_y - $core_y1 + 0.5}] -number_of_straps 5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut pitch breaks the V6 and V8 spacing rules on ASAP7
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Register-file macros: two M5 strap pairs on each, tied to its M4 supply pins below and to
# the M6 straps above.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 4.18 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
