# Boxes of the floorplan's regions, in um, one line each: name, left, bottom, right, top and the region's planned
# cell area.
set ::regions {}
set regions_file [open $::env(FLOORPLAN_REGIONS)]
while {[gets $regions_file line] >= 0} {
  lappend ::regions [lrange [split $line "\t"] 0 4]
}
close $regions_file

# The region that holds the point, or else the nearest.
proc region_of {x y} {
  set best ""
  set best_distance 1e9
  foreach region $::regions {
    lassign $region name left bottom right top
    set dx [expr {max($left - $x, 0, $x - $right)}]
    set dy [expr {max($bottom - $y, 0, $y - $top)}]
    set distance [expr {$dx + $dy}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $name
    }
  }
  return $best
}

# Entry of a region for a net that comes from another: in its westernmost box, no further east than the west
# column, so that the net runs along the column and never over a bank.
proc region_entry {name x y} {
  set column_right 0.0
  foreach region $::regions {
    if {[lindex $region 0] eq "west"} {
      set column_right [lindex $region 3]
    }
  }
  set entry ""
  foreach region $::regions {
    lassign $region region_name left bottom right top
    if {$region_name eq $name && ($entry eq "" || $left < [lindex $entry 0])} {
      set entry [list $left $bottom $right $top]
    }
  }
  lassign $entry left bottom right top
  return [list [expr {max($left, min($x, $column_right, $right))}] [expr {max($bottom, min($y, $top))}]]
}

# A cell that repair put over a macro moves to the nearest point of its region. Left there, 181 repeaters that
# repair_design had put on nets across the banks failed legalization (DPL-0036).
proc move_into_region {inst name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach region $::regions {
    lassign $region region_name left bottom right top
    if {$region_name ne $name} {
      continue
    }
    set x [expr {max(round($left * $dbu), min([$box xMin], round($right * $dbu) - $width))}]
    set y [expr {max(round($bottom * $dbu), min([$box yMin], round($top * $dbu) - $height))}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
    }
  }
}

# Every cell joins the placement group of the region where it stands. Buffers added after global placement have
# no group, or the group of the cells that they drive, far from where they stand, which legalization cannot meet
# (DPL-0036).
proc join_region_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]]
    set group [$block findGroup $region]
    move_into_region $inst $region
    set current [$inst getGroup]
    if {$current ne $group} {
      if {$current ne "NULL"} {
        $current removeInst $inst
      }
      $group addInst $inst
      incr moved
    }
  }
  puts "placement groups: $moved cells joined the group of the region where they stand"
}

# Mean position of some pins, in database units.
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
