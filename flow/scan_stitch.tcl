set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set register_chain_count $::env(SCAN_CHAINS_PCLK)
set core_chain_count [expr {$chain_count - $register_chain_count}]

# The clock port behind a clock pin, through the clock gates and any buffer.
proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# A flop whose output feeds one flop's data pin and nothing else, as the first stage of a synchroniser does.
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# DOMAINS
# Scan flops by clock and by region of the floorplan, with their positions in um.
set dbu [$block getDbUnitsPerMicron]
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]
  set region [region_of $x $y]
  dict update domains $clock per_region {
    dict lappend per_region $region [list $x $y $inst]
  }
}

# CHAINS
# No chain leaves its region, so that no chain crosses a bank row. Each clock's chains are shared among its
# regions so that the longest chain is as short as it can be. A region with no chain of its own joins the largest.
# Within a region the flops are cut into strips along its long side, one a chain, and a chain runs out along one
# half of its strip and back along the other. Both its ends then lie at the region's west or south end, from where
# the west column leads to the scan ports on the south edge.
proc share_chains {regions count} {
  set sizes [lsort -integer -decreasing -index 1 [lmap {region flops} $regions {list $region [llength $flops]}]]
  set pooled [dict create]
  set index 0
  foreach entry $sizes {
    set target [expr {$index < $count ? [lindex $entry 0] : [lindex $sizes 0 0]}]
    dict lappend pooled $target {*}[dict get $regions [lindex $entry 0]]
    incr index
  }
  set shares [dict map {region flops} $pooled {expr 1}]
  for {set added [dict size $shares]} {$added < $count} {incr added} {
    set longest ""
    dict for {region flops} $pooled {
      if {$longest eq "" || [llength $flops] / double([dict get $shares $region]) > $longest_length} {
        set longest $region
        set longest_length [expr {[llength $flops] / double([dict get $shares $region])}]
      }
    }
    dict incr shares $longest
  }
  return [list $pooled $shares]
}

proc cut_strips {flops count clock} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$wide ? 0 : 1}]
  set across [expr {1 - $along}]
  set ordered [lsort -real -index $across $flops]
  set chains {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $ordered] / $count}]
    set last [expr {($strip + 1) * [llength $ordered] / $count - 1}]
    set members [lrange $ordered $first $last]
    set half [expr {[llength $members] / 2}]
    set out [lsort -real -increasing -index $along [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index $along [lrange $members $half end]]
    lappend chains [list $clock [lmap flop [concat $out $back] {lindex $flop 2}]]
  }
  return $chains
}

set chains {}
foreach {clock count} [list clk $core_chain_count pclk $register_chain_count] {
  lassign [share_chains [dict get $domains $clock] $count] pooled shares
  dict for {region flops} $pooled {
    lappend chains {*}[cut_strips $flops [dict get $shares $region] $clock]
  }
}

# STITCHING
# A chain never ends on a flop that feeds only one other flop, so that the scan output never loads the first stage
# of a synchroniser. Such a flop trades places with the nearest one before it.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s %10s  %s" chain clock flops "length um" "last flop"]
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set end [expr {[llength $flops] - 1}]
  set swap $end
  while {$swap > 0 && [feeds_one_flop [lindex $flops $swap]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set moved [lindex $flops $swap]
    set flops [lreplace $flops $swap $swap]
    lappend flops $moved
  }

  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_input connect $previous
  }
  set length 0
  set previous_location {}
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan_q"]
      $output connect $previous
    }
    set location [$flop getLocation]
    if {[llength $previous_location] > 0} {
      incr length [expr {abs([lindex $location 0] - [lindex $previous_location 0]) + abs([lindex $location 1] - [lindex $previous_location 1])}]
    }
    set previous_location $location
  }

  # The RTL ties each scan output low until the chain is stitched.
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_output getNet]
  $scan_output disconnect

  # Synthesis merges every constant-0 output onto one net named after a scan output. Once that port
  # leaves the net, the net is renamed so that a written netlist does not join it to the chain.
  if {$tied ne "NULL" && [$tied getName] eq [$scan_output getName]} {
    $tied rename "[$scan_output getName]_tie"
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $scan_output connect $previous

  puts $report [format "%-6d %-5s %6d %10.0f  %s" $index $clock [llength $flops] [expr {$length / double($dbu)}] [[lindex $flops end] getName]]
  incr index
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]

# PORT NAMES
# A net that carries a port's name but not that port is renamed, since a written netlist would
# otherwise join the two (the constant outputs shared one net named after scan_out[0]).
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[$net getName]_net"
  }
}
