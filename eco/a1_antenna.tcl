# A1 ANTENNA LOADING
# Metal only, so no diode can be added, and jumper-only repair inserted nothing on the A1 patch nets. A routed net
# over the antenna limit takes free inputs of combinational spare cells beside its loads instead: the ratio is the
# net's metal area over the gate area on it, so each input added lowers it. The spare cells' outputs stay open, so
# no function changes, and no flop input is used, since that would change a register's next state. Enough inputs
# are taken for the worst ratio to fall to A1_ANTENNA_LOAD_SHARE of its limit, counting each input as one gate of
# the loads' size. On the routed A0 of route_a0 (scratch run) the AXI error net's second repeated piece ran 570 um
# on Metal4 to a spare buffer, at a ratio of 420.9 against 200, and jumper-only repair inserted nothing.
#
# Procedures for eco/a1_route.tcl, which sources eco/a1_common.tcl first. load_antenna_nets connects the loads of
# every net that the antenna report names, takes the wires off the loaded nets and the tie nets that gave up an
# input (or removes a tie net left without a load, its tie cell staying with its output open), appends a line for
# each net to reports/a1_antenna_loading.txt and returns the nets to route again. A net that the edits did not
# touch is named in its line, since A0 met the rule.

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

proc load_antenna_nets {block report touched} {
  set dbu [$block getDefUnits]
  set factors [antenna_factors $report]
  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp $::spare_name [plain [$inst getName]]] && [spare_free $inst]
        && ![string match "*dfrbpq*" [[$inst getMaster] getName]]} {
      lappend spares $inst
    }
  }
  set changed [dict create]
  set freed [dict create]
  set lines {}
  set errors {}
  dict for {name factor} $factors {
    # A port's net keeps its brackets plain in the database, a flattened net has them escaped.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [db_name $name]]
    }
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
    # Sign-off holds every net to the fanout limit and every port to a buffer: a port's net takes no spare input,
    # and a net takes only as many as leave it within the limit (run a1_lead_patch: 47 and 20 loads, and gates
    # straight on axi_rresp[1]).
    set room [expr {$::env(A1_MAX_FANOUT) - [load_count $net]}]
    if {[llength [$net getBTerms]] > 0 || $room <= 0} {
      lappend lines [format "%s: ratio %.2f of its limit, no spare input may be added (%s)" $name $factor \
        [expr {[llength [$net getBTerms]] > 0 ? "a port's net" : "at the fanout limit"}]]
      continue
    }
    set capped [expr {$needed > $room}]
    set needed [expr {min($needed, $room)}]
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
    set origin [expr {[dict exists $touched $name] ? "" : ", a net that the edits did not touch"}]
    lappend lines [format "%s: ratio %.2f of its limit, %d inputs added%s, the farthest %.1f um from its loads%s" \
      $name $factor $needed [expr {$capped ? " (as many as the fanout limit allows)" : ""}] \
      [expr {double([lindex $chosen end 0]) / $dbu}] $origin]
  }
  if {[llength $errors] > 0} {
    foreach message $errors {
      puts "ERROR a1_antenna: $message"
    }
    error "a1_antenna: [llength $errors] errors"
  }
  dict for {name tie} $freed {
    set wire [$tie getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[load_count $tie] == 0} {
      odb::dbNet_destroy $tie
    } else {
      dict set changed $name $tie
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set channel [open [file join $::env(A1_REPORTS_DIR) a1_antenna_loading.txt] a]
  foreach line $lines {
    puts $channel $line
    puts "a1_antenna: $line"
  }
  close $channel
  return $changed
}
