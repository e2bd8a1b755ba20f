# A1 ECO: names, places and spare cells, shared by the edits (eco/a1_eco.tcl) and the antenna loading
# (eco/a1_antenna.tcl).

# NAME LOOKUP
# The database keeps escaped brackets, the patch netlists and ports.json do not.
proc plain {name} {
  return [string map {\\ ""} $name]
}

# New names are escaped as the database escapes flattened names, so that each stays one scalar in the netlist.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  if {[llength $points] == 0} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc load_count {net} {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Clock and reset pins of patch flops keep or move within their trees, and place no cell.
set tree_pins {CLK RESET_B}

# SPARE CELLS
# A spare is any cell of a spare group whose inputs are tied and whose output drives nothing but the scan chain.
set spare_name {^(g_spare_[a-z]+)\[(\d+)\]\.u_spare\.u_\w+$}
set scan_pins {SCD SCE}

proc tie_net {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [lsearch -exact [concat $::scan_pins $::tree_pins] $pin] >= 0} {
      continue
    }
    if {[$iterm isInputSignal] && ![tie_net $net]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
          return 0
        }
      }
      foreach port [$net getBTerms] {
        if {![string match "scan_out*" [$port getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}
