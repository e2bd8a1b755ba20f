source flow/libraries.tcl
read_db $::env(PDN_DB)
source flow/parasitics.tcl
set_estimate_rc slow
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
source flow/regions.tcl
source flow/grant.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(RESIZER_DONT_USE)

# GLOBAL PLACEMENT
# A first pass without the ports gives the pin placer cell positions to aim at.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl
# Timing-driven placement stops with the regions in place (RSZ-2008 in its virtual repair), so placement is driven
# by wire length and repair follows.
global_placement -density $::env(PLACE_DENSITY)

# SPARE GROUPS
# The placer sees a spare group only through its tie, clock and chain nets, and spread one group's cells over up
# to 1.6 mm. Each group now stands together, so that a metal-only patch finds its gates and flops side by side: the
# groups for the arbiter beside the crossbar, the AXI groups beside the read response port, the register groups
# beside the register block, and each core group at its own centre.
set dbu [$block getDbUnitsPerMicron]
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(g_spare_[a-z]+)\[(\d+)\]\.} [string map {"\\" ""} [$inst getName]] -> kind index]} {
    dict lappend spare_cells [list $kind $index] $inst
  }
}
set unit_of [dict create]
set units_file [open $::env(FLOORPLAN_UNITS)]
while {[gets $units_file line] >= 0} {
  lassign [split $line "\t"] name unit
  dict set unit_of $name $unit
}
close $units_file
proc unit_centre {unit} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    if {[dict exists $::unit_of $name] && [dict get $::unit_of $name] eq $unit} {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of unit $unit"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set anchors [dict create \
  g_spare_xbar [unit_centre write_xbar] \
  g_spare_regs [unit_centre mbr_regs] \
  g_spare_pclk [unit_centre mbr_regs] \
  g_spare_axi [[lindex [[$block findBTerm axi_rresp\[0\]] getBPins] 0] getBBox]]
# Inside the region's box, with room for a group's row of cells.
proc inside_region {region x y width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $::regions {
    lassign $box name left bottom right top
    if {$name eq $region} {
      set x [expr {max(($left + 10) * $dbu, min($x, ($right - 10) * $dbu - $width))}]
      set y [expr {max(($bottom + 5) * $dbu, min($y, ($top - 10) * $dbu))}]
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}
set kinds_offset [dict create g_spare_xbar 0 g_spare_axi 0 g_spare_regs 0 g_spare_pclk 60]
dict for {key insts} $spare_cells {
  lassign $key kind index
  if {$kind eq "g_spare_core"} {
    # A core group gathers at its first flop, which the placer put among its chain's flops.
    set anchor [lindex $insts 0]
    foreach inst $insts {
      if {[string match *u_flop_0 [$inst getName]]} {
        set anchor $inst
      }
    }
    lassign [$anchor getLocation] x y
  } elseif {$kind eq "g_spare_axi"} {
    set box [dict get $anchors $kind]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
  } else {
    lassign [dict get $anchors $kind] x y
  }
  # Groups of one kind stand in a row, 20 um apart, and each group's cells side by side.
  if {$kind ne "g_spare_core"} {
    set x [expr {$x + (20 * $index + [dict get $kinds_offset $kind]) * $dbu}]
  }
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set group [[lindex $insts 0] getGroup]
  lassign [inside_region [$group getName] $x $y $width] x y
  foreach inst $insts {
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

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
# are split by region and then cut by location into groups of at most eight, each driven by a buffer at its
# centre, and so on up to a buffer at the region's entry. The kit's fanout limit of eight then holds on it too,
# and no net of the tree crosses a bank row.
source flow/fanout_tree.tcl

# The port buffer is the only load of its port, under the name that insert_buffer gave it.
foreach name {scan_en test_mode} {
  set port_buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
  build_regional_tree [[[$port_buffer findITerm X] getNet] getName] sg13g2_buf_4
}

# The resets leave their synchronizers in the south band for every region, and get the same trees.
foreach inst [$block getInsts] {
  if {![string match u_*reset*.u_bypass [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] > 9} {
    build_regional_tree [$net getName] sg13g2_buf_4
  }
}

# TIE CELLS
# Synthesis gives a tie cell up to eight loads, which can lie in different regions. The loads in each region get a
# tie cell of their own at their centre, so that no tie net crosses a bank row.
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "" || [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  set net [$output getNet]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend loads [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
    }
  }
  set first 1
  dict for {region iterms} $loads {
    lassign [centre_of $iterms] x y
    if {$first} {
      $inst setLocation $x $y
      set first 0
      continue
    }
    set tie [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$region]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    # Named after the new tie cell: a name built on the old net's, such as scan_out[0]_985_northwest, read back from
    # the SPEF as a bus bit with partial parasitics.
    set tie_net [odb::dbNet_create $block [$tie getName]_out]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tie_net
    }
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    incr added
  }
}
puts "tie cells: $added added, one for each region of their loads"

# REPAIR
# Wires longer than MAX_WIRE_UM get repeaters here, where the placer still has room for them, rather than on global
# routes, where every buffer moves cells that are already routed.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(DESIGN_MARGIN_PCT) -cap_margin $::env(DESIGN_MARGIN_PCT)
estimate_parasitics -placement
# Setup read 0.76 ns worse on global routes than on placement parasitics (runs place_regions and route_regions_d),
# so placement repairs setup with PLACE_SETUP_MARGIN_NS to spare.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_NS)

# DETAILED PLACEMENT
join_region_groups
if {[catch detailed_placement message]} {
  write_db $::env(STAGE_DIR)/place_failed.odb
  error $message
}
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

report_grant $::env(REPORTS_DIR)/place_grant.txt $::env(REPORTS_DIR)/place_timing.txt
puts [exec cat $::env(REPORTS_DIR)/place_timing.txt]

# Cell area placed in each region of the floorplan, against the area planned for it
set dbu [$block getDbUnitsPerMicron]
set region_area [dict create]
set planned [dict create]
set regions_file [open $::env(FLOORPLAN_REGIONS)]
while {[gets $regions_file line] >= 0} {
  lassign [split $line "\t"] name left bottom right top planned_area
  dict set region_area $name [expr {([dict exists $region_area $name] ? [dict get $region_area $name] : 0.0) + ($right - $left) * ($top - $bottom)}]
  dict set planned $name $planned_area
}
close $regions_file
set placed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr placed [region_of [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]] \
    [expr {[$master getWidth] * [$master getHeight]}]
}
set report [open $::env(REPORTS_DIR)/place_regions.txt w]
puts $report [format "%-10s %12s %12s %12s %8s" region "area um2" "planned um2" "placed um2" density]
dict for {name area} $region_area {
  set cells [expr {([dict exists $placed $name] ? [dict get $placed $name] : 0) / double($dbu * $dbu)}]
  puts $report [format "%-10s %12.0f %12.0f %12.0f %7.1f%%" $name $area [dict get $planned $name] $cells [expr {100.0 * $cells / $area}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/place_regions.txt]

sta::redirect_file_begin $::env(REPORTS_DIR)/place_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

write_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
