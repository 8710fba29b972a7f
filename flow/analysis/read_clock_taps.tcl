# Taps up the clock tree for the key macros' read gates on a routed database
# For each key macro whose answer half has less than ECO_READ_CLOCK_MARGIN, the tap up the
# chain of tree buffers whose arrival is nearest half the difference of the halves. It only
# reports; nothing is reconnected.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

proc worst_ps {args} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    return 1e6
  }
  return [get_property $path_end slack]
}

proc arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {1e12 * [$path arrival]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The timer's names drop the escapes that the database keeps on hierarchy brackets.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  return $inst
}

# the clock gate in front of a macro's read clock
proc read_gate {name} {
  set rclk [[find_inst $name] findITerm rclk]
  return [[driver_of [$rclk getNet]] getInst]
}

# Every path into the address pins and out of the data pins counts, the output unit's key
# reads too.
set margin [expr {[info exists ::env(ECO_READ_CLOCK_MARGIN)] ? $::env(ECO_READ_CLOCK_MARGIN) : 10}]
foreach macro [get_cells {group*.lane*.u_key.u_macro}] {
  set name [get_full_name $macro]
  set request [worst_ps -to [get_pins [list $name/raddr_in* $name/ren_in]]]
  set answer [worst_ps -through [get_pins $name/rdata_out*]]
  set shift [expr {($request - $answer) / 2.0}]
  puts [format "Read clock of %s: request %.1f ps, answer %.1f ps" $name $request $answer]
  if {$answer >= $margin || $shift < 5.0} {
    continue
  }

  set gate [read_gate $name]
  set input [$gate findITerm CLK]
  set start [arrival_ps [get_pins [$input getName]]]
  set best_net NULL
  set best_gain 0.0
  set net [$input getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set tap [driver_of $net]
    if {$tap eq "NULL"} {
      break
    }
    set gain [expr {$start - [arrival_ps [get_pins [$tap getName]]]}]
    if {abs($gain - $shift) < abs($best_gain - $shift)} {
      set best_net $net
      set best_gain $gain
    }
  }
  if {$best_net eq "NULL" || $best_gain < 5.0} {
    puts "  no tap within reach of a $shift ps shift"
    continue
  }
  puts [format "  best shift %.1f ps: %s from %s to %s would be %.1f ps earlier" $shift [$gate getName] \
    [[$input getNet] getName] [$best_net getName] $best_gain]
}
