read_db $::env(CTS_DB)

# REGIONS
# The regions held each unit's cells through placement and the clock tree. From here on, repair puts buffers
# beside cells that already stand in their regions, and the resizer's own legalization on global routes failed
# on grouped cells (DPL-0036 on 181 repeaters), so the groups and regions are dissolved.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
# Spare cells keep their places from here on. Legalization without the regions had moved four of them up to 1 um
# out of their regions (run route_detail).
set locked 0
foreach inst [$block getInsts] {
  if {[string match g_spare_* [string map {"\\" ""} [$inst getName]]]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "spare cells locked: $locked"

# Clock nets run on Metal4 and Metal5, above the crowded Metal2 and Metal3. Allowed on Metal2, the global router
# took the channel's tree around the crowd: one net of 840 um carried 0.37 pF, and a branch took 1.5 ns, which
# left hold misses of 1.8 ns into the channel (run route_clock_m2).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
# The route must close without overflow, or the stage stops here with its congestion report and database.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# ROUTING RESERVE
# Layer, adjustment and window (um) of each reserve, in place of the layer's adjustment inside the window: room
# that the A0 route leaves for a later metal-only change. Empty unless ROUTE_RESERVE is set.
foreach {layer adjustment x1 y1 x2 y2} $::env(ROUTE_RESERVE) {
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $adjustment
}
proc global_route_closed {report} {
  if {[catch {global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) \
        -congestion_report_file $::env(REPORTS_DIR)/$report -verbose} message]} {
    write_db $::env(GLOBAL_ROUTE_DB)
    error $message
  }
}
# After each repair, detailed placement makes room for the new cells, and only the nets that it moved are routed
# again. The resizer routes the nets that it changes itself. A full route after each repair, tried first, put a
# few nets on detours of 2 to 3 mm: one read bus net came to 0.63 pF and 8.2 ns (run route_clock_m4).
proc legalize_and_route {report} {
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report} message]} {
    write_db $::env(GLOBAL_ROUTE_DB)
    error $message
  }
}
# CLOCK LAYERS
# The global router gives the clock layers only to clock nets that drive no register clock pin, and it knows a
# register's clock pin from the Liberty views. With the views loaded, the leaf nets of the tree took Metal2 and
# Metal3 (58 and 79 mm of detailed routes against 29 and 46 on Metal4 and Metal5), and the channel's and the north
# and west regions' registers arrived 0.3 to 0.6 ns after the south's on extracted parasitics (run r26). The first
# route therefore runs before the views are read, and puts every clock net on Metal4 and Metal5. From then on no
# register or clock cell moves, so that the incremental routes after each repair leave the clock nets as they are.
proc clock_layer_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [join [lmap layer [lsort [dict keys $lengths]] {
    format "%s %.0f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]
  }] ", "]
}
pin_access
global_route_closed route_congestion.rpt
set clock_layers [open $::env(REPORTS_DIR)/route_global_clock_layers.txt w]
puts $clock_layers "clock net guides by layer, first route: [clock_layer_lengths]"

source flow/corners.tcl
source flow/parasitics.tcl
source flow/clock_arrivals.tcl
set_estimate_rc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_dont_use $::env(RESIZER_DONT_USE)

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      break
    }
  }
}
puts "clock cells and registers held in place: [llength $held]"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corners $::env(REPORTS_DIR)/route_global_timing.txt "global route parasitics, before repair"
report_clock_arrivals $::env(REPORTS_DIR)/route_global_clock.txt "clk at the slow corner, global route parasitics"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_first_paths.txt
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(DESIGN_MARGIN_PCT) -cap_margin $::env(DESIGN_MARGIN_PCT)
legalize_and_route route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $::env(REPORTS_DIR)/route_global_timing.txt "global route parasitics, after repair_design" a
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_design_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_design_hold_paths.txt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS)

# HOLD
# Hold repair reads the global routes' parasitics from a file, and the nets that it changes get placement
# estimates, so that it routes nothing itself. Routing each hold cell's nets as it went took 40 minutes for 400
# endpoints and then stopped (GRT-0232). The changed nets are routed together once the cells are legalized.
set global_spef [file join $::env(STAGE_DIR) route_global.spef]
estimate_parasitics -global_routing -spef_file $global_spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $global_spef]_$corner.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(FUNC_SDC)
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_congestion_timing.rpt} message]} {
  write_db $::env(GLOBAL_ROUTE_DB)
  error $message
}
estimate_parasitics -global_routing
report_corners $::env(REPORTS_DIR)/route_global_timing.txt "global route parasitics, after repair" a
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/route_global_hold_paths.txt

# DETOURS
# Nets whose global route reaches more than 300 um beyond the box of their pins, in a report. They show where
# the routing paths are short of tracks.
proc extent {boxes} {
  lassign [lindex $boxes 0] left bottom right top
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {min($left, $x0)}]
    set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]
    set top [expr {max($top, $y1)}]
  }
  return [expr {$right - $left + $top - $bottom}]
}
proc report_detours {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detours {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] < 2} {
      continue
    }
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    if {[llength $guides] == 0} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend pins [list $x $y $x $y]
      }
    }
    set excess [expr {([extent $guides] - [extent $pins]) / double($dbu)}]
    if {$excess > 300} {
      lappend detours [list $excess [$net getName]]
    }
  }
  set detours [lsort -real -decreasing -index 0 $detours]
  set channel [open $file w]
  puts $channel "[llength $detours] nets reach more than 300 um beyond their pins"
  foreach detour [lrange $detours 0 19] {
    puts $channel [format "%6.0f um %s" {*}$detour]
  }
  close $channel
  puts [exec head -1 $file]
}
report_detours $::env(REPORTS_DIR)/route_global_detours.txt
puts $clock_layers "clock net guides by layer, after repair: [clock_layer_lengths]"
close $clock_layers
puts [exec cat $::env(REPORTS_DIR)/route_global_clock_layers.txt]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Detailed routing starts only with timing nearly met.
set setup_wns [expr {min([worst_slack_at slow max], [worst_slack_at fast max])}]
set hold_wns [expr {min([worst_slack_at slow min], [worst_slack_at fast min])}]
write_db $::env(GLOBAL_ROUTE_DB)
if {$setup_wns < $::env(ROUTE_LEAST_SLACK_NS) || $hold_wns < $::env(ROUTE_LEAST_SLACK_NS)} {
  error [format "setup WNS %.3f ns, hold WNS %.3f ns on global routes: not routed in detail" $setup_wns $hold_wns]
}
