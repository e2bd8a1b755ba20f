# A1 ANTENNA LOADING
# Metal only, so no diode can be added, and jumpers in the scratch route (eco/a1_route.py) may not be enough. A
# routed net over the antenna limit takes free inputs of combinational spare cells beside its loads instead: the
# ratio is the net's metal area over the gate area on it, so each input added lowers it. The spare cells' outputs
# stay open, so no function changes, and no flop input is used, since that would change a register's next state.
# Enough inputs are taken for the worst ratio to fall to A1_ANTENNA_LOAD_SHARE of its limit, counting each input
# as one gate of the loads' size. On the routed A0 of route_a0 (scratch run) the AXI error net's second repeated
# piece ran 570 um on Metal4 to a spare buffer, at a ratio of 420.9 against 200, and jumper-only repair inserted
# nothing.
#
# Reads the spliced A1 database (A1_ROUTE_DB). Where a touched net breaks the rule, it connects the loads, takes
# the wires off the loaded nets and the tie nets that gave up an input, and writes the edited layout
# (A1_NEXT_DEF) and those nets (A1_NEXT_TOUCHED) for another scratch route. Otherwise it writes neither.
# A1_TOUCHED_ALL lists every net that the ECO has routed so far; a net outside it over the limit is an error,
# since A0 met the rule.
source eco/a1_common.tcl
read_db $::env(A1_ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(A1_REPORTS_DIR)
set report [file join $reports a1_antennas.txt]
file delete -force $::env(A1_NEXT_DEF) $::env(A1_NEXT_TOUCHED)

set channel [open $::env(A1_TOUCHED_ALL) r]
set touched [dict create]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    dict set touched [plain [string trim $line]] 1
  }
}
close $channel

# Worst ratio over the limit, for each net in the report
proc antenna_factors {report} {
  set factors [dict create]
  if {![file exists $report]} {
    return $factors
  }
  set net ""
  set last 0.0
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      set net [plain $name]
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
      if {$limit > 0 && (![dict exists $factors $net] || $last / $limit > [dict get $factors $net])} {
        dict set factors $net [expr {$last / $limit}]
      }
    } elseif {[regexp {ratio:\s+([0-9.]+)} $line -> value] && ![regexp {Required} $line]} {
      set last $value
    }
  }
  close $channel
  return $factors
}

check_antennas -report_file $report
set factors [antenna_factors $report]
set outside [lsearch -all -inline -not -exact [lmap name [dict keys $factors] {
  expr {[dict exists $touched $name] ? "" : $name}
}] ""]
if {[llength $outside] > 0} {
  error "a1_antenna: nets that the ECO did not route break the antenna rule: [join $outside {, }]"
}
if {[dict size $factors] == 0} {
  puts "a1_antenna: no net over the antenna limit"
  exit 0
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp $spare_name [plain [$inst getName]]] && [spare_free $inst]
      && ![string match "*dfrbpq*" [[$inst getMaster] getName]]} {
    lappend spares $inst
  }
}

set changed [dict create]
set freed [dict create]
set lines {}
set errors {}
dict for {name factor} $factors {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    lappend errors "antenna net $name not found"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads [center [$iterm getInst]]
    }
  }
  if {[llength $loads] == 0} {
    lappend errors "antenna net $name has no gate load"
    continue
  }
  set needed [expr {int(ceil([llength $loads] * ($factor / $::env(A1_ANTENNA_LOAD_SHARE) - 1)))}]
  set target [mean $loads]
  set candidates {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [tie_net [$iterm getNet]]} {
        lappend candidates [list [distance $target [center $inst]] $iterm]
      }
    }
  }
  set chosen [lrange [lsort -integer -index 0 $candidates] 0 [expr {$needed - 1}]]
  if {[llength $chosen] < $needed} {
    lappend errors "only [llength $chosen] free spare inputs for $name, $needed needed"
    continue
  }
  foreach candidate $chosen {
    set iterm [lindex $candidate 1]
    set tie [$iterm getNet]
    dict set freed [$tie getName] $tie
    $iterm disconnect
    $iterm connect $net
    # A spare with one input taken is no longer free for the next net.
    set spares [lsearch -all -inline -not -exact $spares [$iterm getInst]]
  }
  dict set changed [$net getName] $net
  lappend lines [format "%s: ratio %.2f of its limit, %d inputs added, the farthest %.1f um from its loads" \
    $name $factor $needed [expr {double([lindex $chosen end 0]) / $dbu}]]
}
if {[llength $errors] > 0} {
  foreach message $errors {
    puts "ERROR a1_antenna: $message"
  }
  error "a1_antenna: [llength $errors] errors"
}

# Tie nets that gave up an input are routed again, or removed with their wire once they have no load left (the
# tie cell stays with its output open).
set removed 0
dict for {name tie} $freed {
  set wire [$tie getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[load_count $tie] == 0} {
    odb::dbNet_destroy $tie
    incr removed
  } else {
    dict set changed $name $tie
  }
}
set channel [open $::env(A1_NEXT_TOUCHED) w]
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel
set channel [open [file join $reports a1_antenna_loading.txt] a]
foreach line $lines {
  puts $channel $line
  puts "a1_antenna: $line"
}
close $channel
puts "a1_antenna: [dict size $factors] nets loaded, [dict size $changed] nets to route again, $removed emptied tie nets removed"
write_def $::env(A1_NEXT_DEF)
