source flow/corners.tcl
source flow/grant.tcl
read_db $::env(ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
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
# The flow's nominal extraction rules, at both corners. Sign-off extracts again with its own corner rules.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_SPEF)
read_spef $::env(ROUTE_SPEF)
report_corners $::env(REPORTS_DIR)/final_timing.txt "func constraints, extracted parasitics, nominal rules"
report_grant $::env(REPORTS_DIR)/final_grant.txt $::env(REPORTS_DIR)/final_timing.txt -scenes slow
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/final_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/final_hold_paths.txt
puts [exec cat $::env(REPORTS_DIR)/final_timing.txt]
