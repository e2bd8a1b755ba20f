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
# Metal4 is held off every macro's outline while the ECO routes, and the nets of the route stage's violations
# lose their wires and route again. The blockages are taken out before the database is written.
set macro_blockages {}
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_blockages [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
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
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  detailed_route \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt
}
foreach blockage $macro_blockages {
  odb::dbObstruction_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_DB)
