# Queries on a routed database with its timer, for the clock ECO stage

# the output pin on a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the timer's pin of a database pin; the timer's names drop the database's escapes
proc timer_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# latest rising arrival at a timer pin, in ps
proc pin_arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {1e12 * [$path arrival]}]
}
