source flow/corners.tcl
source flow/parasitics.tcl
read_db $::env(GLOBAL_ROUTE_DB)
set_estimate_rc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(RESIZER_DONT_USE)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
check_antennas -report_file $::env(REPORTS_DIR)/route_global_antennas.txt

# FILL
# Plain fill only, because the kit's decap cells break M1.b. Placed before detailed routing, they route clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# MACRO EDGES
# Metal4 held off the macro outlines for the whole stage, as in the ECO stage. Without it the antenna rounds each
# ran all their passes on shorts between signal Metal4 and the banks' supply pins just inside their pin edge, and
# left 42 of them at bank 0 (run route_reserve: rounds of 66, 41 and 32 minutes). The macros' signal pins are on
# Metal2 and Metal3, and only Metal5 crosses a macro.
source flow/macro_blockage.tcl
set macro_blockages [hold_metal4_off_macros [ord::get_db_block]]

# DETAILED ROUTE
detailed_route \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose 1

# ANTENNAS AFTER ROUTING
# Diodes added here go into the fill's place, so the fill is taken out and put back around each repair. Each round
# routes the repaired nets again, which can leave new long runs: one round left 11 nets over the limit (run
# route_detail), so rounds repeat while any net breaks the rule.
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [ant::antenna_violation_count] > 0} {incr round} {
  puts "antenna round $round: [ant::antenna_violation_count] violations"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt
}
puts "antenna violations after routing: [ant::antenna_violation_count]"
release_blockages $macro_blockages

write_db $::env(ROUTE_DB)
