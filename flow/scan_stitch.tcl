set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set register_chain_count $::env(SCAN_CHAINS_PCLK)
set core_chain_count [expr {$chain_count - $register_chain_count}]

# Position along a Hilbert curve over the core, so that a run of consecutive flops stays in one small area.
proc hilbert_index {x y} {
  set size 1024
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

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
set core [$block getCoreArea]
set scale [expr {1023.0 / max([$core dx], [$core dy])}]
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  set key [hilbert_index [expr {int(($x - [$core xMin]) * $scale)}] [expr {int(($y - [$core yMin]) * $scale)}]]
  dict lappend domains $clock [list $key $inst]
}

# CHAINS
# Each clock's flops are cut into equal runs along the curve, one a chain: clk first, then pclk.
proc cut_runs {entries count clock} {
  set ordered [lsort -integer -index 0 $entries]
  set runs {}
  for {set run 0} {$run < $count} {incr run} {
    set first [expr {$run * [llength $ordered] / $count}]
    set last [expr {($run + 1) * [llength $ordered] / $count - 1}]
    lappend runs [list $clock [lmap entry [lrange $ordered $first $last] {lindex $entry 1}]]
  }
  return $runs
}
set chains [concat [cut_runs [dict get $domains clk] $core_chain_count clk] \
  [cut_runs [dict get $domains pclk] $register_chain_count pclk]]

# STITCHING
# A chain never ends on a flop that feeds only one other flop, so that the scan output never loads the first stage
# of a synchroniser. Such a flop trades places with the nearest one before it.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s %10s  %s" chain clock flops "length um" "last flop"]
set dbu [$block getDbUnitsPerMicron]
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
