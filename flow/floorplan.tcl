source flow/libraries.tcl
read_db $::env(SCAN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO_UM)
set site_width 0.48
set row_height 3.78

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# MACROS
set banks [instances_of $::env(BANK_MACRO)]
set buffers [instances_of $::env(BUFFER_MACRO)]
if {[llength $banks] != 8 || [llength $buffers] != 2} {
  error "expected 8 banks and 2 buffers, found [llength $banks] and [llength $buffers]"
}
set bank_master [$db findMaster $::env(BANK_MACRO)]
set buffer_master [$db findMaster $::env(BUFFER_MACRO)]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

# CORE SIZE
# The outline is fixed. Utilization is the standard-cell area over the core less each macro grown by its halo.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set grown_bank [expr {($bank_width + 2 * $halo) * ($bank_height + 2 * $halo)}]
set grown_buffer [expr {($buffer_width + 2 * $halo) * ($buffer_height + 2 * $halo)}]
set grown_area [expr {8 * $grown_bank + 2 * $grown_buffer}]
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set core_area [expr {$core_width * $core_height}]
set placeable [expr {$core_area - $grown_area}]
set sizing [list \
  [format "cell area after scan replacement: %.1f um2" $cell_area] \
  [format "macros grown by %g um: 8 x %.1f + 2 x %.1f = %.1f um2" $halo $grown_bank $grown_buffer $grown_area] \
  [format "core: %.2f x %.2f um (%.3f:1), %.1f um2" $core_width $core_height [expr {$core_width / $core_height}] $core_area] \
  [format "utilization: %.1f / (%.1f - %.1f) = %.2f%%, planned %g%%" $cell_area $core_area $grown_area \
    [expr {100.0 * $cell_area / $placeable}] $::env(UTILIZATION_PCT)]]

# OUTLINE
# The margin between die and core is whole sites and rows, so that the routing tracks from the die origin fall on
# the cells' pin grid.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_x $margin_x
set core_y $margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
lappend sizing [format "die: %.2f x %.2f um" $die_width $die_height]
set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [join $sizing "\n"]
close $report
puts [join $sizing "\n"]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X_UM) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y_UM)
}

# PLANNED CELL AREA
# Each unit is planned for one region of the floorplan, with the exceptions below.
set unit_instances {
  g_queue*.u_queue.*head* queue_head
  g_queue*.u_queue.* desc_queue
  u_xbar.* write_xbar
  u_map.* index_map
  u_reader.* raster_reader
  u_fetch.* fetch_sched
  u_avail.* avail_unit
  u_buffer.* reasm_buffer
  u_out.* recon_out
  u_regs.* mbr_regs
  u_core_reset.* reset_sync
  u_apb_reset.* reset_sync
  u_core_reset_seen.* reset_sync
}
set unit_regions {
  desc_queue south
  mbr_regs south
  reset_sync south
  queue_head west
  write_xbar west
  raster_reader northwest
  index_map channel
  bank_sram channel
  fetch_sched north
  avail_unit north
  reasm_buffer north
  buffer_sram north
  recon_out north
  spare_south south
  spare_west west
  spare_channel channel
  spare_northwest northwest
  spare_north north
}

# Queue 0 stands at the foot of the west column, beside its ports, with the queue heads, the arbiter and the issue
# registers above it. The other queues fill the south band. Logic that feeds a head stays with its queue's
# storage, since its inputs are the whole queue and its output only the head.
# The reader's read result register closes the read bus, which ORs the eight banks' read registers along the
# channel. It stands in the channel with the bus, so that the bus never leaves the channel; its outputs go on to
# the reader in the north-west corner with a full cycle. In the north-west corner, the bus had 1.5 mm of wire up
# the west column after its last gate, and missed setup by 3.2 ns on global routes.
set instance_regions {
  {g_queue\[0\].u_queue.*} west west
  g_queue*.u_queue.*head* west south
  u_reader.result_data* channel channel
}

# Spare groups stand beside the logic that the A1 change needs, and the core's spares are dealt out in turn to
# the five regions.
set spare_units {
  g_spare_xbar* spare_west
  g_spare_axi* spare_north
  g_spare_regs* spare_south
  g_spare_pclk* spare_south
}
set core_spare_units {spare_south spare_west spare_channel spare_northwest spare_north}

# A cell belongs to the unit whose instance its name starts with. Failing that, it belongs to the module of its
# RTL source, since a register on a unit's output takes the name of the top-level net. Mapped logic has neither, so
# it joins the unit and region of the cells that it drives.
set source_module [dict create]
set units_file [open $::env(SYNTH_UNITS)]
while {[gets $units_file line] >= 0} {
  lassign [split $line "\t"] name module
  dict set source_module [string map {"\\" ""} $name] $module
}
close $units_file
set unit_of [dict create]
set region_of_cell [dict create]
set feeder_region [dict create]
set unassigned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {"\\" ""} $name]
  foreach {pattern unit} $unit_instances {
    if {[string match $pattern $plain]} {
      dict set unit_of $name $unit
      break
    }
  }
  foreach {pattern unit} $spare_units {
    if {[string match $pattern $plain]} {
      dict set unit_of $name $unit
    }
  }
  if {[regexp {^g_spare_core\[(\d+)\]} $plain -> index]} {
    dict set unit_of $name [lindex $core_spare_units [expr {$index % [llength $core_spare_units]}]]
  }
  if {![dict exists $unit_of $name] && [dict exists $source_module $plain]} {
    set module [dict get $source_module $plain]
    if {[dict exists $unit_regions $module]} {
      dict set unit_of $name $module
    }
  }
  if {![dict exists $unit_of $name]} {
    lappend unassigned $inst
    continue
  }
  set unit [dict get $unit_of $name]
  if {[dict exists $unit_regions $unit]} {
    dict set region_of_cell $name [dict get $unit_regions $unit]
    dict set feeder_region $name [dict get $unit_regions $unit]
  }
  foreach {pattern region feeder} $instance_regions {
    if {[string match $pattern $plain]} {
      dict set region_of_cell $name $region
      dict set feeder_region $name $feeder
      break
    }
  }
}
set mapped {}
set changed 1
while {$changed} {
  set changed 0
  set remaining {}
  foreach inst $unassigned {
    set found ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set sink_name [[$sink getInst] getName]
        if {[dict exists $unit_of $sink_name]} {
          set found [string map {queue_head desc_queue} [dict get $unit_of $sink_name]]
          set region [expr {[dict exists $feeder_region $sink_name] ? [dict get $feeder_region $sink_name] : ""}]
          break
        }
      }
    }
    if {$found eq ""} {
      lappend remaining $inst
    } else {
      dict set unit_of [$inst getName] $found
      lappend mapped $inst
      if {$region ne ""} {
        dict set region_of_cell [$inst getName] $region
        dict set feeder_region [$inst getName] $region
      }
      set changed 1
    }
  }
  set unassigned $remaining
}

# The read bus ORs the banks' read data registers together on its way to the reader. Logic whose inputs all come
# from the channel stays there, rather than following its output to the reader.
proc channel_inputs {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [[$candidate getInst] getName]
      }
    }
    if {$driver eq "" || ![dict exists $::region_of_cell $driver] || [dict get $::region_of_cell $driver] ne "channel"} {
      return 0
    }
    incr inputs
  }
  return [expr {$inputs > 0}]
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $mapped {
    set name [$inst getName]
    if {[dict get $region_of_cell $name] ne "channel" && [channel_inputs $inst]} {
      dict set region_of_cell $name channel
      dict set unit_of $name index_map
      set changed 1
    }
  }
}

set planned [dict create south 0.0 west 0.0 channel 0.0 northwest 0.0 north 0.0 other 0.0]
set unit_area [dict create]
set units_file [open $::env(FLOORPLAN_UNITS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
  set region [expr {[dict exists $region_of_cell $name] ? [dict get $region_of_cell $name] : "other"}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set planned $region [expr {[dict get $planned $region] + $area}]
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
  puts $units_file "[string map {"\\" ""} $name]\t$unit\t$region"
}
close $units_file

# MACRO STACK
# From the south: south band, banks B0 to B3 with pins up, the channel, banks B4 to B7 with pins down, the two
# buffers with pins north, and the north band. The macros keep a halo from the east edge, and the west column is
# left for the arbiter, the issue registers and the reader. The bands share the height that remains in proportion
# to the cell area planned for them.
set stack [expr {2 * $bank_height + $::env(CHANNEL_UM) + 2 * $halo + $buffer_height}]
set bands [expr {$core_height - $stack}]
set south_share [expr {[dict get $planned south] / ([dict get $planned south] + [dict get $planned north])}]
set south_height [snap [expr {$halo + ($bands - 2 * $halo) * $south_share}] $row_height]
set bank_y(0) $south_height
set bank_y(1) [snap [expr {$bank_y(0) + $bank_height + $::env(CHANNEL_UM)}] $row_height]
set buffer_y [snap [expr {$bank_y(1) + $bank_height + 2 * $halo}] $row_height]
set north_y [expr {$buffer_y + $buffer_height + $halo}]
set bank_x(3) [expr {floor(($core_width - $halo - $bank_width) / $site_width) * $site_width}]
for {set column 2} {$column >= 0} {incr column -1} {
  set bank_x($column) [expr {floor(($bank_x([expr {$column + 1}]) - 2 * $halo - $bank_width) / $site_width) * $site_width}]
}
set buffer_x(1) [expr {floor(($core_width - $halo - $buffer_width) / $site_width) * $site_width}]
set buffer_x(0) [expr {floor(($buffer_x(1) - 2 * $halo - $buffer_width) / $site_width) * $site_width}]

proc place_macro_at {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

for {set index 0} {$index < 8} {incr index} {
  set row [expr {$index / 4}]
  set orient [expr {$row == 0 ? "MX" : "R0"}]
  place_macro_at [lindex $banks $index] [expr {$core_x + $bank_x([expr {$index % 4}])}] [expr {$core_y + $bank_y($row)}] $orient
}
for {set index 0} {$index < 2} {incr index} {
  place_macro_at [lindex $buffers $index] [expr {$core_x + $buffer_x($index)}] [expr {$core_y + $buffer_y}] MX
}

# HALOS
# Rows are cut around each macro and its halo, so no cell can be placed there.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
source flow/pins.tcl

# REGIONS
# Each unit's cells are held to the region planned for them, so that no net between two units has to cross a bank
# row, where Metal2 to Metal4 are blocked. The west column is the only north-south path past the banks. Each
# region is one rectangle, because the global placer spreads a region's cells over the box around all its parts,
# macros included.
set column_right [expr {$bank_x(0) - $halo}]
set northwest_right [expr {$buffer_x(0) - $halo}]
set bank_top(0) [expr {$bank_y(0) + $bank_height}]
set bank_top(1) [expr {$bank_y(1) + $bank_height}]
set region_names {
  south "south band: queues 1 to 3, registers, resets"
  west "west column: queue 0, heads, arbiter, issue registers"
  channel "channel: bank registers, read bus"
  northwest "north-west: reader"
  north "north band: fetch, availability, buffer, output"
}
set region_boxes [dict create \
  south [list [list 0 0 $core_width [expr {$bank_y(0) - $halo}]]] \
  west [list [list 0 [expr {$bank_y(0) - $halo}] $column_right [expr {$bank_top(1) + $halo}]]] \
  channel [list [list $column_right [expr {$bank_top(0) + $halo}] $core_width [expr {$bank_y(1) - $halo}]]] \
  northwest [list [list 0 [expr {$bank_top(1) + $halo}] $northwest_right $north_y]] \
  north [list [list 0 $north_y $core_width $core_height]]]
set boxes_file [open $::env(FLOORPLAN_REGIONS) w]
dict for {region boxes} $region_boxes {
  foreach corners $boxes {
    lassign $corners left bottom right top
    puts $boxes_file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.1f" $region [expr {$core_x + $left}] [expr {$core_y + $bottom}] \
      [expr {$core_x + $right}] [expr {$core_y + $top}] [dict get $planned $region]]
  }
}
close $boxes_file

# PLACEMENT GROUPS
# One region and group for each region of the floorplan. The global placer keeps every cell in no group outside
# all regions, and the regions cover the whole core, so every cell joins one. Buffers that later stages add join
# the group of the region where they stand.
set regions [dict create]
dict for {region boxes} $region_boxes {
  set placement_region [odb::dbRegion_create $block $region]
  $placement_region setRegionType INCLUSIVE
  foreach corners $boxes {
    lassign $corners left bottom right top
    odb::dbBox_create $placement_region [expr {round(($core_x + $left) * $dbu)}] [expr {round(($core_y + $bottom) * $dbu)}] \
      [expr {round(($core_x + $right) * $dbu)}] [expr {round(($core_y + $top) * $dbu)}]
  }
  dict set regions $region [odb::dbGroup_create $placement_region $region]
}
set grouped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $unit_of $name]} {
    continue
  }
  if {[dict exists $region_of_cell $name]} {
    set region [dict get $region_of_cell $name]
    [dict get $regions $region] addInst $inst
    dict incr grouped $region
  }
}

# The remaining cells tie output ports, and join the region beside the port, because the placer keeps no room
# outside the groups.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set region south
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_y}]
      dict for {name boxes} $region_boxes {
        lassign [lindex $boxes 0] left bottom right top
        if {$x >= $left - 20 && $x <= $right + 20 && $y >= $bottom - 20 && $y <= $top + 20} {
          set region $name
        }
      }
    }
  }
  [dict get $regions $region] addInst $inst
  dict incr grouped $region
}

set report [open $::env(REPORTS_DIR)/floorplan_regions.txt w]
puts $report [format "%-64s %10s %10s %8s %8s" region "area um2" "cells um2" density cells]
set total_region 0.0
dict for {region label} $region_names {
  set area 0.0
  foreach corners [dict get $region_boxes $region] {
    lassign $corners left bottom right top
    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
  }
  set cells [dict get $planned $region]
  set total_region [expr {$total_region + $area}]
  puts $report [format "%-64s %10.0f %10.0f %7.1f%% %8d" $label $area $cells [expr {100.0 * $cells / $area}] \
    [expr {[dict exists $grouped $region] ? [dict get $grouped $region] : 0}]]
}
puts $report [format "%-64s %10s %10.0f" "other: port ties, placed beside their ports" "" [dict get $planned other]]
puts $report [format "%-64s %10.0f %10.0f %7.1f%%" "placeable core" $placeable $cell_area [expr {100.0 * $cell_area / $placeable}]]
if {abs($total_region - $placeable) > 0.01 * $placeable} {
  puts $report [format "regions cover %.0f um2 of %.0f um2 placeable" $total_region $placeable]
}
puts $report ""
puts $report [format "%-64s %10s" unit "cells um2"]
foreach unit [lsort [dict keys $unit_area]] {
  puts $report [format "%-64s %10.0f" $unit [dict get $unit_area $unit]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan_regions.txt]

write_db $::env(FLOORPLAN_DB)
