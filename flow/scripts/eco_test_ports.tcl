# Test-port and hold ECO on the routed database, after the second SLVT swap and before the
# marker repair: scan chain ends, port buffers and hold, as sign-off judges them.
#
# - Scan chain ends. A chain must not end on a synchronizer's first stage (sign-off's
#   crossings check: stage 1 may feed one flop of its own clock and nothing else, and
#   scan_out is a port). The stitch's guard moves such a flop one place back, and when the
#   flop before it is a first stage too, it carries that one to the chain's head and leaves
#   the other at the end: run 033's pclk chain ended on u_apb.u_ready_sync.sync_meta_reg,
#   with u_apb.u_ack_sync.sync_meta_reg at its head. Here the last flop of each chain that
#   is a first stage trades places with the last flop before it that is not.
# - Port buffers. Every input port except the clocks must meet a buffer first. Timing repair
#   after the port buffering had hung loads on four port nets directly: the SE pins of the
#   APB state and request flops on scan_en, and a chain's first SI pin on scan_in[11],
#   scan_in[12] and scan_in[14] (run 033). Those loads get a buffer of their own.
# - Hold. scan_en is timed against pclk as well as clk here, as the shift mode's
#   constraints time it (the flow constraints time it against clk only), and hold is
#   repaired to ECO_HOLD_FLOOR at both corners: run 033's sign-off read -16.1 ps at SS in
#   shift from scan_en into the APB state flops' SE pins, and -8.1 ps at FF in func into a
#   key macro's write data, which no stage had repaired since global routing.
#
# New cells go only into free sites (every other cell is locked while they are legalized),
# and the nets of new cells and of changed pins are routed again as in the clock ECOs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival pclk] -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

set block [ord::get_db_block]
set stem $::env(ECO_PORTS_OUTPUT)
source [file join [file dirname [info script]] clock_queries.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set touched [dict create]
set edits 0
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
clock_edit_begin

proc reconnect {iterm net} {
  global touched
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [$iterm getNet] 1
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched $net 1
}

# scan chain ends, walked back from each scan_out buffer over the SI pins
proc is_first_stage {inst} {
  return [string match *sync_meta* [$inst getName]]
}
# the flop whose QN reaches a net, through the hold and repair buffers between, or NULL
proc chain_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}
set chain 0
while {[set out_buffer [$block findInst "scan_out_buffer_$chain"]] ne "NULL"} {
  set last [chain_source [[$out_buffer findITerm A] getNet]]
  if {$last eq "NULL"} {
    utl::error FLW 850 "scan_out_buffer_$chain is not reached from a flop."
  }
  if {[is_first_stage $last]} {
    # back from the end to the last flop that is not a first stage (other), and the flop
    # after it (next)
    set next $last
    set other [chain_source [[$last findITerm SI] getNet]]
    while {$other ne "NULL" && [is_first_stage $other]} {
      set next $other
      set other [chain_source [[$other findITerm SI] getNet]]
    }
    if {$other eq "NULL"} {
      utl::error FLW 851 "Chain $chain has no flop to end on but a synchronizer's first stage."
    }
    # other leaves its place, next takes its SI net, and other goes to the end
    set other_in [[$other findITerm SI] getNet]
    set next_in [[$next findITerm SI] getNet]
    set end_net [[$out_buffer findITerm A] getNet]
    reconnect [$next findITerm SI] $other_in
    reconnect [$other findITerm SI] $end_net
    reconnect [$out_buffer findITerm A] $next_in
    puts "Chain $chain: ended on [$last getName]; now ends on [$other getName]"
    incr edits
  }
  incr chain
}
puts "Scan chains read: $chain"

# loads that an input port meets without a buffer
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in {clk pclk}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {$loads eq {}} {
    continue
  }
  set name [$bterm getName]
  set clean [string map {[ _ ] _} $name]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$clean"]
  set out [odb::dbNet_create $block "port_buffer_${clean}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  foreach iterm $loads {
    reconnect $iterm $out
  }
  dict set touched $net 1
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Port $name: buffer for [llength $loads] loads"
  incr edits
}

# new cells into free sites only
proc legalize_new {} {
  global block before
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
}
legalize_new

report_worst_slack -min -digits 1
# the hold cells of the tree and global-route repairs
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_hold_in_rounds $::env(ECO_HOLD_FLOOR) 1
legalize_new
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
}
puts "Cells added: $added; nets to route again: [dict size $touched]"
clock_edit_end $touched [expr {$edits + $added}] $stem
