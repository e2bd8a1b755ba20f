source flow/libraries.tcl
read_db $::env(PDN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(RESIZER_DONT_USE)

# GLOBAL PLACEMENT
# A first pass without the ports gives the pin placer cell positions to aim at.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# The chain ends now have cells to aim at, so the pins are placed again.
source flow/pins.tcl

# PORT BUFFERS
# The scan enable and test mode are held by case analysis, which buffer_ports skips.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $name] getNet] getName] -buffer_name ${name}_port_buffer
}

# FANOUT TREES
# repair_design leaves nets under case analysis alone, so the scan enable would keep its 7,800 loads. Its loads
# are cut by location into groups of at most eight, each driven by a buffer at its centre, and so on up to the
# port buffer. The kit's fanout limit of eight then holds on it too.
source flow/fanout_tree.tcl

# The port buffer is the only load of its port, under the name that insert_buffer gave it.
foreach name {scan_en test_mode} {
  set port_buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
  build_fanout_tree [[[$port_buffer findITerm X] getNet] getName] sg13g2_buf_4
}

# REPAIR
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
# Setup is repaired with 0.1 ns to spare for the difference between placement and routed parasitics.
repair_timing -setup -setup_margin 0.1

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
set timing [open $::env(REPORTS_DIR)/place_timing.txt w]
puts $timing "slow corner, func constraints, placement parasitics"
puts $timing [format "setup WNS %.3f ns" [sta::worst_slack -max]]
puts $timing [format "setup TNS %.3f ns" [sta::total_negative_slack -max]]
close $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/place_paths.txt

# Grant path: queue head registers, through the arbiter, into the issue registers
proc pins_of {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm $pin] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/$pin"]
    }
  }
  return $pins
}
set heads [pins_of $::env(GRANT_FROM) CLK]
set issues [pins_of $::env(GRANT_TO) D]
report_checks -path_delay max -from $heads -to $issues -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/place_grant.txt
set grant [lindex [find_timing_paths -path_delay max -from $heads -to $issues] 0]
set timing [open $::env(REPORTS_DIR)/place_timing.txt a]
puts $timing [format "grant path slack %.3f ns ([llength $heads] heads, [llength $issues] issue bits)" [get_property $grant slack]]
close $timing
puts [exec cat $::env(REPORTS_DIR)/place_timing.txt]

# Cell area placed in each region of the floorplan, against the area planned for it
set dbu [$block getDbUnitsPerMicron]
set regions {}
set regions_file [open $::env(FLOORPLAN_REGIONS)]
while {[gets $regions_file line] >= 0} {
  lappend regions [split $line "\t"]
}
close $regions_file
set placed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach region $regions {
    lassign $region name left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      dict incr placed $name [expr {[$master getWidth] * [$master getHeight]}]
      break
    }
  }
}
set report [open $::env(REPORTS_DIR)/place_regions.txt w]
puts $report [format "%-10s %12s %12s %12s %8s" region "area um2" "planned um2" "placed um2" density]
foreach region $regions {
  lassign $region name left bottom right top planned_area
  set area [expr {($right - $left) * ($top - $bottom)}]
  set cells [expr {([dict exists $placed $name] ? [dict get $placed $name] : 0) / double($dbu * $dbu)}]
  puts $report [format "%-10s %12.0f %12.0f %12.0f %7.1f%%" $name $area $planned_area $cells [expr {100.0 * $cells / $area}]]
}
close $report

sta::redirect_file_begin $::env(REPORTS_DIR)/place_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

write_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
