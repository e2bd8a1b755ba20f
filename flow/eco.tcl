source flow/corners.tcl
source flow/parasitics.tcl
read_db $::env(ROUTE_DB)
set_estimate_rc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(RESIZER_DONT_USE)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# PARASITICS
# The global router starts tracking changes before anything changes. The routed nets take the parasitics that
# flow/extract.tcl wrote at both corners, and the resizer estimates the nets that it adds.
remove_fillers

# MACRO EDGES
# The route stage's last violations are Metal4 shorts with the banks' VSS! and VDD! pins, 0.2 to 0.6 um inside a
# bank's pin edge, on nets that do not connect to the bank (run route_next: 4 shorts at bank 0; run route_a0: 24
# after the antenna rounds). The detailed router drops from Metal5 onto Metal4 inside the macro outline there.
# Metal4 is held off every macro's outline while the ECO routes (flow/macro_blockage.tcl), and the nets of the
# route stage's violations lose their wires and route again. The blockages are taken out before writing.
source flow/macro_blockage.tcl
set macro_blockages [hold_metal4_off_macros $block]
set violation_nets [dict create]
set channel [open $::env(REPORTS_DIR)/route_drc.rpt r]
foreach line [split [read $channel] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set violation_nets $name $net
    }
  }
}
close $channel
puts "eco: [llength $macro_blockages] macros held off Metal4, [dict size $violation_nets] nets of the route stage's violations routed again"

global_route -start_incremental
read_corner_parasitics $::env(ECO_SPEF)

# Nets whose extracted network leaves a pin unjoined route again. On run route_next the tie net of one spare
# group extracted in two parts, the tie cell's pin apart from its eight loads, although the layout joins them;
# sign-off read it as partially extracted at every corner.
# Routed again in place, that tie net came back with the same wires and the same split (second ECO of run
# route_next), although the layout joins it: the extraction splits the tie's path where it meets the loads' path
# end to end at a load pin. A tie cell that drives such a net moves to the next row, so that the router joins it
# another way.
set moved_ties [dict create]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {partially unannotated} $line]} {
    set partial 1
  } elseif {[regexp {^Found } $line]} {
    set partial 0
  } elseif {$partial && [regexp {^ (\S+)$} $line -> pin_name]} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set violation_nets [$net getName] $net
      puts "eco: [$net getName] is partially extracted and routes again"
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        dict set moved_ties [$iterm getInst] 1
      }
    }
  }
}
report_corners $::env(REPORTS_DIR)/eco_timing.txt "extracted parasitics as sign-off reads them, before the ECO"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_before_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_before_hold_paths.txt

# REPAIR
# Instances before the repair, with their places and cells, so that the nets of every cell that repair adds,
# resizes or moves can be routed again.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
set before [instance_states]

# CLOCK BALANCE
# Skew over every clk sink, the macros included, is at most 0.6 ns at the slow corner, and the macros lead the
# registers on purpose, so the latest registers set the skew. On run route_next they were a few gated branches
# of queue 3, whose sg13g2_buf_4 behind the clock gate drives seven registers: 2.475 ns against the earliest
# macro's 1.865 ns (0.610 ns). A gate buffer whose registers arrive more than CLOCK_SKEW_TARGET_NS after the
# earliest sink is sized up, one size a round, on the extracted parasitics; its nets route again below.
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [get_pins "[$inst getName]/A_CLK"]
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      set pin [get_pins "[$inst getName]/CLK"]
    } else {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
      lappend sinks [list $inst [get_property $pin arrival_max_rise]]
    }
  }
  return $sinks
}
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_report [open $::env(REPORTS_DIR)/eco_clock_balance.txt w]
# A round is kept only if the latest sink arrives earlier after it: on run route_next a second size (sg13g2_buf_16)
# loaded the clock gate so much that its branch came back to where it started.
set last_latest ""
set last_changes {}
for {set round 0} {$round <= 3} {incr round} {
  set sinks [clock_sinks]
  set arrivals [lmap sink $sinks {lindex $sink 1}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $balance_report [format "round %d: earliest %.3f ns, latest %.3f ns, skew %.3f ns" $round $earliest $latest \
    [expr {$latest - $earliest}]]
  if {$last_latest ne "" && $latest >= $last_latest - 0.001} {
    foreach {name master} $last_changes {
      replace_cell $name $master
      puts $balance_report "  $name back to $master: no gain"
    }
    break
  }
  set last_latest $latest
  set last_changes {}
  if {$round == 3} {
    break
  }
  set late [dict create]
  foreach sink $sinks {
    lassign $sink inst arrival
    if {$arrival <= $earliest + $::env(CLOCK_SKEW_TARGET_NS)} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "*u_gate_buffer" [[$iterm getInst] getName]]} {
        dict set late [$iterm getInst] 1
      }
    }
  }
  dict for {buffer flag} $late {
    set master [[$buffer getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      replace_cell [$buffer getName] [lindex $sizes [expr {$index + 1}]]
      puts $balance_report "  [$buffer getName] -> [lindex $sizes [expr {$index + 1}]]"
      lappend last_changes [$buffer getName] $master
    }
  }
  if {[llength $last_changes] == 0} {
    break
  }
}
close $balance_report
puts [exec cat $::env(REPORTS_DIR)/eco_clock_balance.txt]
# No repair_design here. On extracted parasitics it found no slew or capacitance miss, only 23 nets over the
# fanout limit because the route stage's antenna diodes count as loads to the resizer (sign-off leaves diodes
# out), and it split them with sg13g2_buf_1 cells on 0.2 pF that cost 0.75 ns of setup (run route_a0).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(FUNC_SDC)
# Setup by sizing alone: moves that buffer or split a net build their trees from global routes, which a
# routed database read from disk does not hold (RSZ-0074, run eco_first).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence sizeup

# Only new and resized cells move in legalization: the others are locked around it. In run eco_third every cell
# was free to move, and 417 hold cells in the channel left 3,619 nets to route again.
set statuses [dict create]
dict for {tie flag} $moved_ties {
  set location [$tie getLocation]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {[lindex $location 1] + $row_height}]
  if {$y + $row_height > [[$block getCoreArea] yMax]} {
    set y [expr {[lindex $location 1] - $row_height}]
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $tie setOrient [$row getOrient]
    }
  }
  $tie setLocation [lindex $location 0] $y
  puts "eco: tie cell [$tie getName] moved by one row"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
      ![dict exists $moved_ties $inst]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set after [instance_states]
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: $added cells added, [dict size $changed_nets] nets to route again"
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $report "$added cells added, [dict size $changed_nets] nets routed again"
close $report

# ROUTE
# Only the changed nets lose their wires. The router runs even with nothing changed, because the antenna rounds
# of the route stage can leave a few violations (8 and 16 after the first two rounds of run route_a0), which
# its first passes clear.
dict for {name net} $violation_nets {
  dict set changed_nets $name $net
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -verbose 1

# ANTENNAS
# Rerouted nets can break the rule again.
# Rounds repeat while a net breaks the rule, as in the route stage: one round left the net of _23326_/A1 on Metal3
# at a ratio of 269.8 against 200 (run route_next, second ECO).
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [ant::antenna_violation_count] > 0} {incr round} {
  puts "eco: antenna round $round, [ant::antenna_violation_count] violations"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  detailed_route \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt
}
release_blockages $macro_blockages
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_DB)
