source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_arrivals.tcl
source flow/grant.tcl
# The ECO stage's database with its wires ordered (flow/wire_order.py)
read_db $::env(ORDERED_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# CHECKS
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $::env(REPORTS_DIR)/final_antennas.txt

# VIEWS
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
write_verilog -include_pwr_gnd $::env(FINAL_POWER_NETLIST)

# TIMING WITH EXTRACTED PARASITICS
# Extracted as sign-off extracts, at both corners.
extract_corners $::env(ROUTE_SPEF)
read_corner_parasitics $::env(ROUTE_SPEF)
report_corners $::env(REPORTS_DIR)/final_timing.txt "func constraints, extracted parasitics as sign-off reads them"
report_clock_arrivals $::env(REPORTS_DIR)/final_clock.txt "clk at the slow corner, extracted parasitics"
report_grant $::env(REPORTS_DIR)/final_grant.txt $::env(REPORTS_DIR)/final_timing.txt -scenes slow
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/final_hold_paths.txt
puts [exec cat $::env(REPORTS_DIR)/final_timing.txt]
