# Pin regions on the die edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# band geometry, as the macro script lays it out
set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL_MIN)}]
set south_pairs [expr {$core_x2 - $core_x1 < 6 * $pair_width}]
set clearance [expr {2 * $::env(MACRO_HALO)}]

# West and east pins stay below the north band, and above the south pairs when they are there.
set side_y1 $core_y1
if {$south_pairs} {
  set side_y1 [expr {$core_y1 + $macro_height + $clearance}]
}
set side_y2 [expr {$core_y2 - $macro_height - $clearance}]

# South pins take the middle of the edge, between the south pairs when they are there.
set south_x1 [expr {$core_x1 + 0.2 * ($core_x2 - $core_x1)}]
set south_x2 [expr {$core_x2 - 0.2 * ($core_x2 - $core_x1)}]
if {$south_pairs} {
  set south_x1 [expr {$core_x1 + $pair_width + $clearance}]
  set south_x2 [expr {$core_x2 - $pair_width - $clearance}]
}

set west [get_ports {s_axis_* credit_*}]
set east [get_ports {m_axis_*}]
set south [get_ports {clk rst_n pclk presetn scan_en test_mode scan_in[*] scan_out[*] \
  psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}]

set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $side_y1 $side_y2]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $side_y1 $side_y2]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $south_x1 $south_x2]

set placed [expr {[llength $west] + [llength $east] + [llength $south]}]
set total [llength [get_ports *]]
if {$placed != $total} {
  utl::error FLW 720 "Pin sides cover $placed of $total ports"
}
puts [format "Pins: %d west, %d east, %d south" [llength $west] [llength $east] [llength $south]]
