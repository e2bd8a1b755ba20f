source flow/corners.tcl
read_db $::env(GLOBAL_ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(RESIZER_DONT_USE)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5
check_antennas -report_file $::env(REPORTS_DIR)/route_global_antennas.txt

# FILL
# Plain fill only, because the kit's decap cells break M1.b. Placed before detailed routing, they route clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route \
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
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt
}

write_db $::env(ROUTE_DB)
