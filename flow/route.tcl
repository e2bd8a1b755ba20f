source flow/corners.tcl
read_db $::env(CTS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/regions.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(RESIZER_DONT_USE)

# GLOBAL ROUTE
# The route must close without overflow, or the stage stops here with its congestion report and database. After
# each repair the whole design is routed again: the incremental global route spent over 25 minutes in its maze
# router on the nets that 103 repair buffers had touched.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc global_route_closed {report} {
  if {[catch {global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
        -congestion_report_file $::env(REPORTS_DIR)/$report -verbose} message]} {
    write_db $::env(GLOBAL_ROUTE_DB)
    error $message
  }
}
# The route between the two repairs only gives repair_timing its parasitics, so a few gcells of overflow may stand
# there. The route after the repairs, which detailed routing follows, must close.
proc global_route_for_repair {report} {
  global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/$report -verbose
}
pin_access
global_route_closed route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corners $::env(REPORTS_DIR)/route_global_timing.txt "global route parasitics, before repair"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_first_paths.txt
repair_design -max_wire_length $::env(MAX_WIRE_UM)
join_region_groups
detailed_placement
global_route_for_repair route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $::env(REPORTS_DIR)/route_global_timing.txt "global route parasitics, after repair_design" a
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_design_paths.txt
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_NS) -hold_margin $::env(HOLD_MARGIN_NS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(FUNC_SDC)
join_region_groups
detailed_placement
global_route_closed route_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners $::env(REPORTS_DIR)/route_global_timing.txt "global route parasitics, after repair" a
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_hold_paths.txt

# Detailed routing starts only with timing nearly met.
set setup_wns [expr {min([worst_slack_at slow max], [worst_slack_at fast max])}]
set hold_wns [expr {min([worst_slack_at slow min], [worst_slack_at fast min])}]
if {$setup_wns < $::env(ROUTE_LEAST_SLACK_NS) || $hold_wns < $::env(ROUTE_LEAST_SLACK_NS)} {
  write_db $::env(GLOBAL_ROUTE_DB)
  error [format "setup WNS %.3f ns, hold WNS %.3f ns on global routes: not routed in detail" $setup_wns $hold_wns]
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5
check_antennas -report_file $::env(REPORTS_DIR)/route_global_antennas.txt

# FILL
# Plain fill only, because the kit's decap cells break M1.b. Placed before detailed routing, they route clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(GLOBAL_ROUTE_DB)

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -verbose 1

# ANTENNAS AFTER ROUTING
# Diodes added here go into the fill's place, so the fill is taken out and put back around the repair.
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt
set violations [ant::antenna_violation_count]
if {$violations > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt
}

write_db $::env(ROUTE_DB)

# REPORTS
# After the database is written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_SPEF)
read_spef $::env(ROUTE_SPEF)
report_corners $::env(REPORTS_DIR)/route_timing.txt "func constraints, extracted parasitics, nominal rules"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_hold_paths.txt
