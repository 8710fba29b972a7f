# Standard-cell power of each activity window, and the share of flops behind a clock gate
set project $::env(PROJECT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(POWER_OUT)

# typical corner, every threshold flavour in the netlist
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# design and parasitics
if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
  if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set ::clock_tree_built 1
  }
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $::env(POWER_NETLIST)
  link_design firenze_msu
  set ::clock_tree_built 1
}
read_sdc $project/constraints/func.sdc
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

puts "clocks: [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}]"
puts "RESULT clock_period_ps [get_property [get_clocks clk] period]"

# flops behind a clock gate
# A flop counts as gated when the walk up its clock net, through buffers and inverters
# only, ends on the output of an integrated clock gate.
proc clock_source_kind {net} {
  global source_kind
  set name [get_full_name $net]
  if {[info exists source_kind($name)]} {
    return $source_kind($name)
  }
  set kind port
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[string match ICG* [get_name $cell]]} {
      set kind gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
      set kind [clock_source_kind [get_nets -of_objects $input]]
    } else {
      set kind [get_name $cell]
    }
  }
  set source_kind($name) $kind
  return $kind
}

set flops 0
set gated 0
array set ungated_by {}
foreach flop [all_registers -edge_triggered -cells] {
  if {[get_property [get_lib_cells -of_objects $flop] is_memory]} {
    continue
  }
  incr flops
  set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
  set kind [clock_source_kind [get_nets -of_objects $clock_pin]]
  if {$kind eq "gate"} {
    incr gated
  } else {
    incr ungated_by($kind)
  }
}
puts "RESULT flops $flops"
puts "RESULT gated_flops $gated"
foreach kind [lsort [array names ungated_by]] {
  puts "ungated flops clocked from $kind: $ungated_by($kind)"
}

# one activity file per window
foreach window {full idle} {
  set vcd $out/$window.vcd
  read_vcd -scope TOP/firenze_msu_tb/dut $vcd
  report_activity_annotation > $out/$window.annotation.txt
  report_power > $out/$window.power.txt
  report_power -format json > $out/$window.power.json
}
puts "RESULT done 1"
