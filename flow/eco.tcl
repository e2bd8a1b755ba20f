source flow/corners.tcl
source flow/parasitics.tcl
read_db $::env(ROUTE_DB)
set_estimate_rc
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(RESIZER_DONT_USE)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# PARASITICS
# The routed nets take the parasitics that flow/extract.tcl wrote at both corners, and the resizer estimates the
# nets that it adds. The global router starts tracking changes after the macro lead step and before any other change.
remove_fillers

# MACRO EDGES
# The route stage's last violations are Metal4 shorts with the banks' VSS! and VDD! pins, 0.2 to 0.6 um inside a
# bank's pin edge, on nets that do not connect to the bank (run route_next: 4 shorts at bank 0; run route_a0: 24
# after the antenna rounds). The detailed router drops from Metal5 onto Metal4 inside the macro outline there.
# Metal4 is held off every macro's outline while the ECO routes (flow/macro_blockage.tcl), and the nets of the
# route stage's violations lose their wires and route again. The blockages are taken out before writing.
source flow/macro_blockage.tcl
set macro_blockages [hold_metal4_off_macros $block]
set violation_nets [dict create]
set channel [open $::env(REPORTS_DIR)/route_drc.rpt r]
foreach line [split [read $channel] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set violation_nets $name $net
    }
  }
}
close $channel
puts "eco: [llength $macro_blockages] macros held off Metal4, [dict size $violation_nets] nets of the route stage's violations routed again"

read_corner_parasitics $::env(ECO_SPEF)

# Nets whose extracted network leaves a pin unjoined route again. On run route_next the tie net of one spare
# group extracted in two parts, the tie cell's pin apart from its eight loads, although the layout joins them;
# sign-off read it as partially extracted at every corner.
# Routed again in place, that tie net came back with the same wires and the same split (second ECO of run
# route_next), although the layout joins it: the extraction splits the tie's path where it meets the loads' path
# end to end at a load pin. A tie cell that drives such a net moves to the next row, so that the router joins it
# another way.
set moved_ties [dict create]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {partially unannotated} $line]} {
    set partial 1
  } elseif {[regexp {^Found } $line]} {
    set partial 0
  } elseif {$partial && [regexp {^ (\S+)$} $line -> pin_name]} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set violation_nets [$net getName] $net
      puts "eco: [$net getName] is partially extracted and routes again"
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        dict set moved_ties [$iterm getInst] 1
      }
    }
  }
}
report_corners $::env(REPORTS_DIR)/eco_timing.txt "extracted parasitics as sign-off reads them, before the ECO"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_before_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/eco_before_hold_paths.txt

proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [get_pins "[$inst getName]/A_CLK"]
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      set pin [get_pins "[$inst getName]/CLK"]
    } else {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
      lappend sinks [list $inst [get_property $pin arrival_max_rise]]
    }
  }
  return $sinks
}

# MACRO LEAD
# Each macro group's clock leads the register mean by 0.2 to 0.4 ns at the slow corner (the plan's window for the
# read paths), and skew over every clk sink, the macros included, stays within 0.6 ns. The clock tree stage sets
# the lead on estimates with sg13g2_buf_1 delay buffers behind each group's buffer. On run route_hold the
# channel's clock trunk north of bank 0 routed 0.12 ns slower than on route_next, and the banks led by only 0.188
# to 0.197 ns. Larger delay buffers or group buffers load the tap and made it worse (sg13g2_buf_4 delay buffers:
# bank_36 0.191 -> 0.169 ns; experiment exp_lead), and taking out a group's only delay buffer gives 0.19 ns,
# which puts the banks 0.67 ns before the latest register. So, on the extracted parasitics, for each group that
# leads by less than MACRO_CLOCK_LEAD_MIN_NS:
# - first (here, before the global router starts) one delay buffer comes out where its measured delay (cell and
#   output wire) brings the group into the window with its earliest macro at most MACRO_CLOCK_SKEW_MAX_NS before
#   the latest register, the smallest such delay first;
# - then (after the clock balance below) one step a round of whichever change raises the group's least lead most
#   without breaking either bound, each tried and measured: a delay buffer from sg13g2_buf_1 to sg13g2_buf_2, or
#   the cell that drives the group's tap one size up.
proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}
proc macro_group_buffers {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_clock_* [$inst getName]] && ![string match macro_clock_delay_* [$inst getName]]} {
      lappend groups [$inst getName]
    }
  }
  return [lsort $groups]
}
# Register mean and latest register, and each group's least and most lead
proc lead_state {} {
  set total 0.0
  set count 0
  set latest 0.0
  foreach sink [clock_sinks] {
    if {![[[lindex $sink 0] getMaster] isBlock]} {
      set total [expr {$total + [lindex $sink 1]}]
      incr count
      set latest [expr {max($latest, [lindex $sink 1])}]
    }
  }
  set mean [expr {$total / $count}]
  set leads [dict create]
  foreach group [macro_group_buffers] {
    set group_leads {}
    foreach iterm [[[[[ord::get_db_block] findInst $group] findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend group_leads [expr {$mean - [arrival [$iterm getInst] A_CLK]}]
      }
    }
    dict set leads $group [list [tcl::mathfunc::min {*}$group_leads] [tcl::mathfunc::max {*}$group_leads]]
  }
  return [list $mean $latest $leads]
}
# Within the window's top and the skew bound, for every group but those left out
proc lead_state_ok {state {skip {}}} {
  lassign $state mean latest leads
  dict for {group range} $leads {
    if {$group in $skip} {
      continue
    }
    if {[lindex $range 1] > $::env(MACRO_CLOCK_LEAD_MAX_NS) ||
        $latest - ($mean - [lindex $range 1]) > $::env(MACRO_CLOCK_SKEW_MAX_NS)} {
      return 0
    }
  }
  return 1
}
proc report_lead_state {channel title state} {
  lassign $state mean latest leads
  puts $channel [format "%s: register mean %.3f ns, latest register %.3f ns" $title $mean $latest]
  dict for {group range} $leads {
    puts $channel [format "  %s leads by %.3f to %.3f ns" $group {*}$range]
  }
}
set lead_report [open $::env(REPORTS_DIR)/eco_macro_lead.txt w]
set state [lead_state]
report_lead_state $lead_report "extracted" $state
lassign $state register_mean latest_register leads
set lead_nets {}
set removed_buffers 0
dict for {group range} $leads {
  lassign $range least most
  if {$least >= $::env(MACRO_CLOCK_LEAD_MIN_NS)} {
    continue
  }
  set group_buffer [$block findInst $group]
  # The delay buffers from the group buffer upstream, each with the delay that it adds up to the next stage's input
  set choice ""
  set downstream $group_buffer
  while 1 {
    set driver ""
    foreach iterm [[[$downstream findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match macro_clock_delay_* [$driver getName]]} {
      break
    }
    set delay [expr {[arrival $downstream A] - [arrival $driver A]}]
    set fits [expr {$least + $delay >= $::env(MACRO_CLOCK_LEAD_MIN_NS) &&
      $most + $delay <= $::env(MACRO_CLOCK_LEAD_MAX_NS) &&
      $latest_register - ($register_mean - $most - $delay) <= $::env(MACRO_CLOCK_SKEW_MAX_NS)}]
    puts $lead_report [format "  %s: %s delays by %.3f ns%s" $group [$driver getName] $delay \
      [expr {$fits ? "" : ", out of the bounds"}]]
    if {$fits && ($choice eq "" || $delay < [lindex $choice 1])} {
      set choice [list [$driver getName] $delay]
    }
    set downstream $driver
  }
  if {$choice eq ""} {
    continue
  }
  # The removed buffer stands beside the group buffer and the other delay buffers, so the guides of the two nets
  # around it, taken together, join its driver to its load. The net that then feeds the load takes them in place of
  # its own and loses its wires; the detailed router routes it inside them. The global router is not running
  # yet: started before the removal, it stopped on the old route (GRT-0703), and a net that loses its guides
  # before it starts gets none back.
  set inst [$block findInst [lindex $choice 0]]
  set load_net [[$inst findITerm X] getNet]
  set load ""
  foreach iterm [$load_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set load $iterm
    }
  }
  set guides {}
  foreach pin {A X} {
    foreach guide [[[$inst findITerm $pin] getNet] getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] xMin] [[$guide getBox] yMin] \
        [[$guide getBox] xMax] [[$guide getBox] yMax]]
    }
  }
  remove_buffers [lindex $choice 0]
  incr removed_buffers
  set net [$load getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [lsort -unique $guides] {
    odb::dbGuide_create $net [lindex $guide 0] [lindex $guide 1] [odb::new_Rect {*}[lrange $guide 2 5]] 0
  }
  lappend lead_nets [$net getName]
  puts $lead_report [format "  %s: %s removed, %.3f ns" $group {*}$choice]
}

# The global router tracks every change from here.
global_route -start_incremental

# REPAIR
# Instances before the repair, with their places and cells, so that the nets of every cell that repair adds,
# resizes or moves can be routed again.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
set before [instance_states]

# CLOCK PIN SLEW
# Sign-off limits the slew at every clock pin to 150 ps at the typical corner. On B0's run r30 a queue head gate's
# sg13g2_buf_4 gave its eight registers 163 ps there and 262 ps at the slow corner; on the clock pins of that run
# the slow corner's slews stood at 1.54 to 1.63 times the typical corner's. The buffer that drives a register clock
# pin with more than CLOCK_PIN_SLEW_NS at the slow corner goes one size up, ahead of the clock balance.
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_report [open $::env(REPORTS_DIR)/eco_clock_slew.txt w]
set slow_drivers [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $::env(CLOCK_PIN_SLEW_NS)} {
    continue
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![dict exists $slow_drivers $driver] || [dict get $slow_drivers $driver] < $slew} {
        dict set slow_drivers $driver $slew
      }
    }
  }
}
puts $slew_report "[dict size $slow_drivers] clock drivers give a register clock pin more than $::env(CLOCK_PIN_SLEW_NS) ns at the slow corner"
dict for {driver slew} $slow_drivers {
  set master [[$driver getMaster] getName]
  set index [lsearch -exact $sizes $master]
  if {$index >= 0 && $index < [llength $sizes] - 1} {
    replace_cell [$driver getName] [lindex $sizes [expr {$index + 1}]]
    puts $slew_report [format "  %s %s -> %s (%.3f ns)" [$driver getName] $master [lindex $sizes [expr {$index + 1}]] $slew]
  } else {
    puts $slew_report [format "  %s %s: no larger size (%.3f ns)" [$driver getName] $master $slew]
  }
}
close $slew_report
puts [exec cat $::env(REPORTS_DIR)/eco_clock_slew.txt]

# CLOCK BALANCE
# Skew over every clk sink, the macros included, is at most 0.6 ns at the slow corner, and the macros lead the
# registers on purpose, so the latest registers set the skew. On run route_next they were a few gated branches
# of queue 3, whose sg13g2_buf_4 behind the clock gate drives seven registers: 2.475 ns against the earliest
# macro's 1.865 ns (0.610 ns). On B0's run r30 they were a leaf of the channel's register tree, an sg13g2_buf_8
# whose five registers lie 476 um apart (2.593 ns against 1.968 ns, 0.625 ns). The buffer (a gate's buffer or a
# tree's leaf) that drives a register arriving more than CLOCK_SKEW_TARGET_NS after the earliest sink is sized up,
# one size a round, on the extracted parasitics; its nets route again below.
set balance_report [open $::env(REPORTS_DIR)/eco_clock_balance.txt w]
# A round is kept only if the latest sink arrives earlier after it: on run route_next a second size (sg13g2_buf_16)
# loaded the clock gate so much that its branch came back to where it started.
set last_latest ""
set last_changes {}
for {set round 0} {$round <= 3} {incr round} {
  set sinks [clock_sinks]
  set arrivals [lmap sink $sinks {lindex $sink 1}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $balance_report [format "round %d: earliest %.3f ns, latest %.3f ns, skew %.3f ns" $round $earliest $latest \
    [expr {$latest - $earliest}]]
  if {$last_latest ne "" && $latest >= $last_latest - 0.001} {
    foreach {name master} $last_changes {
      replace_cell $name $master
      puts $balance_report "  $name back to $master: no gain"
    }
    break
  }
  set last_latest $latest
  set last_changes {}
  if {$round == 3} {
    break
  }
  set late [dict create]
  foreach sink $sinks {
    lassign $sink inst arrival
    if {$arrival <= $earliest + $::env(CLOCK_SKEW_TARGET_NS) || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $sizes} {
        dict set late [$iterm getInst] 1
      }
    }
  }
  dict for {buffer flag} $late {
    set master [[$buffer getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      replace_cell [$buffer getName] [lindex $sizes [expr {$index + 1}]]
      puts $balance_report "  [$buffer getName] -> [lindex $sizes [expr {$index + 1}]]"
      lappend last_changes [$buffer getName] $master
    }
  }
  if {[llength $last_changes] == 0} {
    break
  }
}
close $balance_report
puts [exec cat $::env(REPORTS_DIR)/eco_clock_balance.txt]

# MACRO LEAD, SIZING
# Measured trials, one change a round, for the groups still below MACRO_CLOCK_LEAD_MIN_NS (see MACRO LEAD above).
# The parasitics of a net whose delay buffer came out are not yet extracted, so its group is left out here.
set next_size [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set removed_groups {}
foreach group [macro_group_buffers] {
  if {[[[[$block findInst $group] findITerm A] getNet] getName] in $lead_nets} {
    lappend removed_groups $group
  }
}
for {set round 0} {$round < 8} {incr round} {
  set state [lead_state]
  set best ""
  dict for {group range} [lindex $state 2] {
    if {[lindex $range 0] >= $::env(MACRO_CLOCK_LEAD_MIN_NS) || $group in $removed_groups} {
      continue
    }
    set candidates {}
    set downstream [$block findInst $group]
    while 1 {
      set driver ""
      foreach iterm [[[$downstream findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match macro_clock_delay_* [$driver getName]]} {
        if {$master eq "sg13g2_buf_1"} {
          lappend candidates [$driver getName] $master sg13g2_buf_2
        }
      } else {
        if {[dict exists $next_size $master] && $master ne "sg13g2_buf_1" && $master ne "sg13g2_buf_2"} {
          lappend candidates [$driver getName] $master [dict get $next_size $master]
        }
        break
      }
      set downstream $driver
    }
    foreach {name master trial} $candidates {
      replace_cell $name $trial
      set after [lead_state]
      replace_cell $name $master
      set gain [expr {[lindex [dict get [lindex $after 2] $group] 0] - [lindex $range 0]}]
      if {[lead_state_ok $after $removed_groups] && $gain > 0.001 && ($best eq "" || $gain > [lindex $best 3])} {
        set best [list $name $master $trial $gain $group]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best name master trial gain group
  replace_cell $name $trial
  puts $lead_report [format "  round %d: %s %s -> %s, %s leads %.3f ns more" $round $name $master $trial $group $gain]
}
report_lead_state $lead_report "after the lead steps" [lead_state]
close $lead_report
puts [exec cat $::env(REPORTS_DIR)/eco_macro_lead.txt]

# ELECTRICAL
# No repair_design here: it counts the route stage's antenna diodes as loads (sign-off leaves them out), found 23
# nets over the fanout limit on extracted parasitics, and split them with sg13g2_buf_1 cells on 0.2 pF that cost
# 0.75 ns of setup (run route_a0). Slew and capacitance misses are mended by sizing instead: the driver of each
# pin over its limit at the slow corner goes one drive strength up, a round at a time. Run route_hold had 7 slew
# pins (worst u_reader.result_data[28] D, 2.694 ns against 2.507) and 2 capacitance pins (a queue head register's
# Q on 408 fF against 300) on three long nets.
proc stronger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> stem drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_name $cell]
    if {[regexp "^${stem}_(\\d+)\$" $name -> size] && $size > $drive && ![dont_use_cell $name] &&
        ($best eq "" || $size < [lindex $best 1])} {
      set best [list $name $size]
    }
  }
  return [lindex $best 0]
}
proc dont_use_cell {name} {
  foreach pattern $::env(RESIZER_DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set electrical_report [open $::env(REPORTS_DIR)/eco_electrical.txt w]
# A net split by a buffer keeps its old parasitics on the driver's side until it is routed again, so its driver
# and the buffer (the tool appends a number to the name given) are not judged again.
set buffered {}
for {set round 0} {$round < 3} {incr round} {
  # Pins within ELECTRICAL_MARGIN_PCT of their limit: sign-off's slews ran up to 0.14 ns above the flow's on the
  # same nets (issue_row[16] D, run route_hold).
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 100 -scenes slow
  set checks [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $checks "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin_name limit value slack] ||
        $slack > $limit * $::env(ELECTRICAL_MARGIN_PCT) / 100.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal] && [[$candidate getInst] getName] ni $buffered &&
          ![string match eco_electrical_* [[$candidate getInst] getName]] &&
          ![string match eco_electrical_* [[$iterm getInst] getName]]} {
        dict set drivers [[$candidate getInst] getName] [list $pin_name $value $limit]
      }
    }
  }
  puts $electrical_report "round $round: [dict size $drivers] drivers of pins within $::env(ELECTRICAL_MARGIN_PCT)% of their slew or capacitance limit"
  set changed 0
  dict for {name figures} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set stronger [stronger_cell $master]
    if {$stronger ne ""} {
      replace_cell $name $stronger
      puts $electrical_report "  $name $master -> $stronger (for [join $figures { }])"
    } else {
      # No stronger cell of the function: a buffer beside the driver takes its net.
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set location [$inst getLocation]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(ELECTRICAL_BUFFER) -net [get_nets [[$output getNet] getName]] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_electrical_${round}_$changed -net_name eco_electrical_${round}_$changed
      lappend buffered $name
      puts $electrical_report "  $name $master: $::env(ELECTRICAL_BUFFER) on its output (for [join $figures { }])"
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
close $electrical_report
puts [exec cat $::env(REPORTS_DIR)/eco_electrical.txt]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(FUNC_SDC)
# Setup by sizing alone: moves that buffer or split a net build their trees from global routes, which a
# routed database read from disk does not hold (RSZ-0074, run eco_first).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -sequence sizeup

# Only new and resized cells move in legalization: the others are locked around it. In run eco_third every cell
# was free to move, and 417 hold cells in the channel left 3,619 nets to route again.
set statuses [dict create]
dict for {tie flag} $moved_ties {
  set location [$tie getLocation]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {[lindex $location 1] + $row_height}]
  if {$y + $row_height > [[$block getCoreArea] yMax]} {
    set y [expr {[lindex $location 1] - $row_height}]
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $tie setOrient [$row getOrient]
    }
  }
  $tie setLocation [lindex $location 0] $y
  puts "eco: tie cell [$tie getName] moved by one row"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
      ![dict exists $moved_ties $inst]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set after [instance_states]
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# The nets that feed a macro group buffer after delay buffers came out
foreach name $lead_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
set added [expr {[llength [$block getInsts]] + $removed_buffers - [dict size $before]}]
puts "eco: $added cells added, $removed_buffers clock delay buffers removed, [dict size $changed_nets] nets to route again"
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $report "$added cells added, $removed_buffers clock delay buffers removed, [dict size $changed_nets] nets routed again"
close $report

# ROUTE
# Only the changed nets lose their wires. The router runs even with nothing changed, because the antenna rounds
# of the route stage can leave a few violations (8 and 16 after the first two rounds of run route_a0), which
# its first passes clear.
dict for {name net} $violation_nets {
  dict set changed_nets $name $net
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -verbose 1

# ANTENNAS
# Rerouted nets can break the rule again.
# Rounds repeat while a net breaks the rule, as in the route stage: one round left the net of _23326_/A1 on Metal3
# at a ratio of 269.8 against 200 (run route_next, second ECO).
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && [ant::antenna_violation_count] > 0} {incr round} {
  puts "eco: antenna round $round, [ant::antenna_violation_count] violations"
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  detailed_route \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt
}
# A net that the diode rounds leave over the limit gets jumpers: its long runs change layer. On B0's ECO of run
# r31 two nets (issue_row[26], a 600 um Metal3 run to an a22oi input at 491 against 200, and net2200) stayed over
# the limit through four diode rounds. The global router reads the block's routing from the guides, as in the A1
# route step (eco/a1_route.tcl).
if {[ant::antenna_violation_count] > 0} {
  set jumper_nets [dict create]
  set channel [open $::env(REPORTS_DIR)/eco_antennas.txt r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name] && [$block findNet $name] ne "NULL"} {
      dict set jumper_nets $name [$block findNet $name]
    }
  }
  close $channel
  set guide_file [file rootname $::env(ECO_DB)].guide
  $block writeGuides $guide_file
  read_guides $guide_file
  global_route -start_incremental
  repair_antennas -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  set jumpered 0
  dict for {name net} $jumper_nets {
    if {[$net hasJumpers]} {
      incr jumpered
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -allow_congestion
  puts "eco: jumpers on $jumpered of [dict size $jumper_nets] nets over the antenna limit"
  if {$jumpered > 0} {
    detailed_route \
      -droute_end_iter $::env(DROUTE_END_ITER) \
      -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
      -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.txt
  }
}
release_blockages $macro_blockages
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_DB)
