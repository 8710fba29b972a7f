# Port-register clock ECO on the routed database, after the marker repair (5_11_port_clock).
#
# Sign-off holds every register on a port path within 5% of the period (55.5 ps) of the
# mean clock arrival of all registers, at every corner. Run 033's final database missed at
# SS: the record-side write-data registers of slot group 0 (the key lanes', code and payload
# wdata registers, accept_run and write_last), all behind one inferred clock gate, arrived
# about 65 ps before the mean (361 of 2,569 port registers over; the worst 88 ps early).
# Here a clock gate whose port registers arrive on average more than ECO_PORT_CLOCK_EARLY ps
# before the mean at the slow corner gets a chain of the tree's own buffer after its output,
# one buffer for each ECO_PORT_CLOCK_STEP ps of the difference.
#
# The same routing takes again the signal nets of the last router report's markers above
# M2: on this database sign-off confirmed those (spacing and end-of-line on M3 beside the
# test-port stage's new cells), while the router's M1 and M2 markers are the kind that it
# does not confirm (flow/scripts/markers_read.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set stem $::env(ECO_PORT_CLOCK_OUTPUT)
source [file join [file dirname [info script]] clock_queries.tcl]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# registers on port paths: endpoints of paths from the record and ready inputs, and
# startpoints of paths to the outputs
set inputs [get_ports {s_axis_* m_axis_tready}]
set outputs [get_ports {s_axis_tready credit_* m_axis_*}]
set port_regs [dict create]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_regs [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_regs [get_full_name [get_cells -of_objects $pin]] 1
  }
}
# in the flow's time unit, ps, at the slow corner
set mean [mean_clock_arrival clk slow]
puts [format "Registers on port paths found: %d; mean clock arrival of the registers %.1f ps" [dict size $port_regs] $mean]

# the clock gate above a clock pin, through buffers
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}
set gates [dict create]
foreach name [dict keys $port_regs] {
  set inst [find_inst $name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set gate [gate_above $clock_pin]
  if {$gate eq "NULL"} {
    continue
  }
  dict lappend gates [$gate getName] [arrival_ps $clock_pin]
}

set touched [dict create]
set edits 0
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
clock_edit_begin
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
dict for {gate_name arrivals} $gates {
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set group_mean [expr {$sum / [llength $arrivals]}]
  set early [expr {$mean - $group_mean}]
  puts [format "Gate %s: %d port registers, mean arrival %.1f ps, %.1f ps before the mean" \
    $gate_name [llength $arrivals] $group_mean $early]
  if {$early <= $::env(ECO_PORT_CLOCK_EARLY)} {
    continue
  }
  set count [expr {max(1, int(round($early / $::env(ECO_PORT_CLOCK_STEP))))}]
  set gate [find_inst $gate_name]
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # the chain stands beside the gate, and the gate's loads move to its end
  lassign [$gate getLocation] x y
  set net $gated
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "port_clock_buffer_${index}_$gate_name"]
    set out [odb::dbNet_create $block "port_clock_net_${index}_$gate_name"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set touched $net 1
    set net $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  dict set touched $net 1
  puts "Gate $gate_name: $count buffers after its output"
  incr edits
}

# new cells into free sites only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
}

# signal nets of the last router report's markers above M2
set report $::env(REPORTS_DIR)/$::env(ECO_PORT_CLOCK_REPORT)
if {![file exists $report]} {
  utl::error FLW 860 "No router report at $report."
}
set handle [open $report]
set sources {}
set upper 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
    set sources [string trim $text]
    continue
  }
  if {![regexp {on Layer (\S+)} $line -> layer] || $layer in {M1 M2}} {
    continue
  }
  foreach source [split $sources " "] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 861 "Net $name of a router marker is not in the database."
      }
      if {[$net getSigType] eq "SIGNAL"} {
        dict set touched $net 1
        incr upper
        puts "Routed again, marker on $layer: $name"
      }
    }
  }
}
close $handle
puts "Nets of markers above M2: $upper; nets to route again: [dict size $touched]"
clock_edit_end $touched [expr {$edits + $upper}] $stem
