# Endpoint kinds for hold, clock-gate leaves and small statistics

# kind of a timing endpoint, from the pin and the cell it belongs to
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  return [pin_kind $master $port]
}

proc pin_kind {master port} {
  if {[string match fakeregfile* $master]} {
    if {[string match r* $port]} {
      return "macro read input"
    }
    return "macro write input"
  }
  if {[string match ICG* $master]} {
    if {$port eq "ENA"} {
      return "clock-gate enable"
    }
    return "clock-gate test enable"
  }
  if {[string match SDF* $master]} {
    switch -- $port {
      SI {
        return "scan input"
      }
      SE {
        return "scan enable"
      }
      D {
        return "data"
      }
    }
  }
  if {[string match DFF* $master] || [string match DHL* $master]} {
    if {$port eq "D"} {
      return "data"
    }
  }
  if {$port in {RESETN SETN RESET SET CLR}} {
    return "reset"
  }
  return "other ($master/$port)"
}

# The clock pin of a flop or macro is followed up through clock buffers and inverters to the
# clock port. The clock gates met on the way name its leaf and its root gate.
proc clock_gates {db_inst} {
  set gates {}
  set net ""
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isClocked]} {
      set net [$iterm getNet]
      break
    }
  }
  while {$net ne "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      lappend gates "$master [$driver getName]"
      break
    }
  }
  return $gates
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return ""
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc format_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.1f" $value]
}
