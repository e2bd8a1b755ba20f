proc split_by_location {iterms} {
  if {[llength $iterms] <= 8} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
  set half [expr {8 * int(ceil([llength $sorted] / 16.0))}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_by_location $first] [split_by_location $second]]
}

proc build_fanout_tree {net_name buffer_cell} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set level 0
  set added 0
  while {[llength $loads] > 8} {
    set inputs {}
    foreach group [split_by_location $loads] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      # Instance and net names differ, since Verilog keeps both in one name space.
      set name ${net_name}_tree_${level}_$added
      set buffer [odb::dbInst_create $block $master ${name}_buf]
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType [$net getSigType]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      lappend inputs [$buffer findITerm A]
      incr added
    }
    set loads $inputs
    incr level
  }
  puts "$net_name: $added buffers in $level levels"
}

# A fanout tree for each region of the floorplan, each from a buffer at the region's entry, so that no net of the
# tree crosses a bank row. The net's driver feeds the regions' buffers.
proc build_regional_tree {net_name buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend loads [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $iterm
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  dict for {region iterms} $loads {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu)}]
      set y [expr {$y + $pin_y / double($dbu)}]
    }
    lassign [region_entry $region [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]] entry_x entry_y
    set name ${net_name}_$region
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    $buffer setLocation [expr {round($entry_x * $dbu)}] [expr {round($entry_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType [$net getSigType]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    puts [format "%s: %d loads in region %s" $net_name [llength $iterms] $region]
    build_fanout_tree $name $buffer_cell
  }
}
