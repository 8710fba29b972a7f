# Scan ports, each against the clock of its own chain

# No chain mixes clk and pclk, so a scan port is timed against pclk when the register at its
# end of the chain is a pclk register, and against clk otherwise (also while chains are unstitched).
set apb_register_names {}
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_register_names [get_full_name $cell] 1
}

set scan_ports_by_clock [dict create clk {} pclk {}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -flat -only_cells -endpoints_only]
  } else {
    set ends [get_fanin -to $port -flat -only_cells -startpoints_only]
  }
  set clock clk
  foreach cell $ends {
    if {[dict exists $apb_register_names [get_full_name $cell]]} { set clock pclk }
  }
  dict lappend scan_ports_by_clock $clock $port
}

foreach {clock reference} [list clk $core_clock pclk $apb_clock] {
  foreach port [dict get $scan_ports_by_clock $clock] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$reference -max $scan_input_delay $port
      set_input_delay {*}$reference -min 0 $port
    } else {
      set_output_delay {*}$reference -max $scan_output_delay $port
      set_output_delay {*}$reference -min 0 $port
    }
  }
}
