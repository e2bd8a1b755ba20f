source flow/corners.tcl
source flow/parasitics.tcl
read_db $::env(PLACE_DB)
set_estimate_rc
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(RESIZER_DONT_USE)

# MACRO CLOCK PINS
# The tree builder would balance the macros to the registers. They are taken off the clock net here and get a
# branch of their own once the register tree stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm A_CLK]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/A_CLK is not on clk"
    }
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# REGIONS OF THE TREE
# One tree across the macro field put every branch point into the channel and reached the bands over wires of up
# to 1 mm. Instead each region of the floorplan gets its own trees, one for its clock gates and one for its
# registers, each driven from a root buffer among its sinks. A trunk from the port feeds one buffer for each
# region, and delay buffers ahead of each root then line up the registers' arrivals, the gates' own delay
# included. The region buffers stand at their regions' entries, so that the trunk runs up the west column and
# never over a bank.
source flow/fanout_tree.tcl
source flow/regions.tcl

proc add_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  # Instance and net names differ, since Verilog keeps both in one name space.
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  return $output
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# GATE BUFFERS
# A clock gate's own drive left 332 ps of slew on its eight registers at the typical corner, against 150 ps. Each
# gate drives one buffer beside it, and the buffer drives the registers.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [centroid $loads] x y
  lassign [$inst getLocation] gate_x gate_y
  foreach iterm $loads {
    $iterm disconnect
  }
  set buffered [add_buffer $::env(CLOCK_GATE_BUFFER) [$inst getName]_buffer \
    [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}] $gated_net]
  foreach iterm $loads {
    $iterm connect $buffered
  }
  incr gate_buffers
}
puts "clock gates: $gate_buffers buffered"

set groups [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set kind [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" ? "gates" : "registers"}]
  lassign [$iterm getAvgXY] found x y
  dict lappend groups [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]_$kind $iterm
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_net [add_buffer $::env(CTS_ROOT_BUFFER) clock_trunk [$port_box xMin] [expr {[$port_box yMax] + 10 * $dbu}] $clock_net]
set region_nets [dict create]
set root_nets {}
set root_buffers [dict create]
dict for {key iterms} $groups {
  set region [lindex [split $key _] 0]
  if {![dict exists $region_nets $region]} {
    set members {}
    dict for {other others} $groups {
      if {[lindex [split $other _] 0] eq $region} {
        lappend members {*}$others
      }
    }
    lassign [centroid $members] x y
    lassign [region_entry $region [expr {$x / $dbu}] [expr {$y / $dbu}]] x y
    dict set region_nets $region [add_buffer $::env(CTS_ROOT_BUFFER) clock_$region [expr {$x * $dbu}] [expr {$y * $dbu}] $trunk_net]
  }
  lassign [centroid $iterms] x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  set root_net [add_buffer $::env(CTS_ROOT_BUFFER) clock_$key $x $y [dict get $region_nets $region]]
  foreach iterm $iterms {
    $iterm connect $root_net
  }
  lappend root_nets [$root_net getName]
  dict set root_buffers $key [$block findInst clock_$key]
  puts [format "clock root %s: %d sinks at %.0f, %.0f um" $key [llength $iterms] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
global_connect

# CLOCK TREES
# The builder takes clock gates for macros and gives them no clusters, so a gate tree's leaves drove up to 16
# gates. The gates' trees are therefore cut by location, eight loads a buffer. The builder makes the register
# trees and the pclk tree. A tree behind each gate had cost 66,500 um2 of buffers (run cts_regions2), although
# no gate drives more than eight registers.
set tree_nets {}
foreach net_name $root_nets {
  if {[string match *_gates_out $net_name]} {
    build_fanout_tree $net_name $::env(CTS_BUFFER)
  } else {
    lappend tree_nets $net_name
  }
}
# A clock gate drives its registers directly as a leaf of the tree when they are no more than a cluster, so that
# only larger gated nets get a tree of their own.
set gate_leaves 0
set gate_trees 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate_buffer [[lindex [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    set gated_net [[$gate_buffer findITerm X] getNet]
    if {[llength [$gated_net getITerms]] - 1 > $::env(CTS_CLUSTER_SIZE)} {
      lappend tree_nets [$gated_net getName]
      incr gate_trees
    } else {
      incr gate_leaves
    }
  }
}
puts "clock gates: $gate_leaves drive their registers through their buffer alone, $gate_trees get a tree"
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -buf_list $::env(CTS_BUFFER) \
  -root_buf $::env(CTS_BUFFER) \
  -sink_clustering_buffer $::env(CTS_BUFFER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE_UM) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_UM)

# The builder's top level can fan out to 16 (the pclk root did), over the Liberty limit of eight.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] - 1 > 8} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      puts "clock net [$net getName]: [expr {[llength [$net getITerms]] - 1}] loads split"
      build_fanout_tree [$net getName] $::env(CTS_BUFFER)
    }
  }
}

# ARRIVALS IN LINE
# The registers behind each root, through its tree and the clock gates.
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[registers_below [[$inst findITerm X] getNet]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set_propagated_clock [all_clocks]
set group_registers [dict create]
dict for {key root} $root_buffers {
  dict set group_registers $key [registers_below [[$root findITerm X] getNet]]
}

# The latest group sets the target. Delay buffers go in one a round ahead of each group that is more than three
# quarters of a stage early, so that none passes the target.
set stage_delay 0.1
set report [open $::env(REPORTS_DIR)/cts_groups.txt w]
set latest ""
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {key pins} $group_registers {
    dict set means $key [mean_arrival $pins]
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  dict for {key mean} $means {
    puts $report [format "round %d %-20s %5d registers mean %.3f ns" $round $key [llength [dict get $group_registers $key]] $mean]
    if {$latest - $mean > 0.75 * $stage_delay} {
      set root [dict get $root_buffers $key]
      set input [$root findITerm A]
      lassign [$root getLocation] x y
      set delayed [add_buffer $::env(CTS_BUFFER) clock_delay_${key}_$round $x $y [$input getNet]]
      $input disconnect
      $input connect $delayed
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/cts_groups.txt]
global_connect

# CLOCK SINKS
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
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
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set register_clocks {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    if {[source_port $iterm] eq "clk"} {
      lappend register_clocks [get_pins "[$inst getName]/CLK"]
    }
  }
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# MACRO BRANCHES
# The banks of one column face each other across the channel, and one buffer in the channel between their clock
# pins drives both. The two buffer macros share one buffer in the north band between their pins. Each group buffer
# taps the register tree near itself, where the macros then lead the register mean by MACRO_CLOCK_LEAD_NS at the
# slow corner. One branch root for all groups, tried first, drove 0.76 pF across the macro field and into the north
# band, and its tap 1 mm away another 0.52 pF, which made the macros 0.5 ns late on the routed tree (run
# route_detail).
set groups [dict create]
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    set key bank_[expr {int(round($x / double($dbu) / 50.0))}]
  } else {
    set key buffer
  }
  dict lappend groups $key [list $iterm $x $y]
}

# Tree buffers of clk above the clock gates with room for one more load, as taps.
set taps {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend pending $output
    if {[llength [$output getITerms]] < 8} {
      lassign [$inst getLocation] x y
      lappend taps [list $output $inst $x $y]
    }
  }
}

set macro_pins [lmap iterm $macro_clocks {iterm_pin $iterm}]
set lead $::env(MACRO_CLOCK_LEAD_NS)
proc group_leads {key} {
  set register_mean [mean_arrival $::register_clocks]
  set leads {}
  foreach member [dict get $::groups $key] {
    lappend leads [expr {$register_mean - [get_property [iterm_pin [lindex $member 0]] arrival_max_rise]}]
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
proc tap_arrival {tap} {
  return [get_property [get_pins "[[lindex $tap 1] getName]/X"] arrival_max_rise]
}

# Tap: among the taps near the group buffer and in its region, so that no branch crosses a bank row, the one
# whose arrival plus the branch's delay comes nearest the wanted lead without being late. The search starts within
# MACRO_TAP_RADIUS_UM and doubles its radius until a tap is early enough: at the channel's east end every tap within
# 300 um came too late (run cts_trial). Delay buffers beside the group buffer then take the lead down to
# MACRO_CLOCK_LEAD_MAX_NS.
proc taps_within {radius x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set near {}
  foreach tap $::taps {
    lassign $tap net inst tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance <= $radius && [region_of [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] eq $region} {
      lappend near [list $distance $tap]
    }
  }
  return [lmap entry [lsort -real -index 0 $near] {lindex $entry 1}]
}
set report [open $::env(REPORTS_DIR)/cts_macro_branch.txt w]
dict for {key members} $groups {
  set buffer_x [expr {round(([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]) / double([llength $members]))}]
  set buffer_y [expr {round(([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]) / double([llength $members]))}]
  set radius [expr {$::env(MACRO_TAP_RADIUS_UM) * $dbu}]
  set near [taps_within $radius $buffer_x $buffer_y]
  if {[llength $near] == 0} {
    error "no clock tree buffer within $::env(MACRO_TAP_RADIUS_UM) um of the $key macros' clock pins"
  }
  set first [lindex $near 0]
  set net [add_buffer $::env(MACRO_CLOCK_BUFFER) macro_clock_$key $buffer_x $buffer_y [lindex $first 0]]
  foreach member $members {
    [lindex $member 0] connect $net
  }
  set input [[$block findInst macro_clock_$key] findITerm A]
  estimate_parasitics -placement
  set macro_arrival [get_property [iterm_pin [lindex [lindex [dict get $groups $key] 0] 0]] arrival_max_rise]
  set branch_delay [expr {$macro_arrival - [tap_arrival $first]}]
  set wanted [expr {[mean_arrival $register_clocks] - $lead - $branch_delay}]
  set best ""
  while {$best eq "" && $radius <= 4 * $::env(MACRO_TAP_RADIUS_UM) * $dbu} {
    set best_miss 1e9
    foreach tap $near {
      set miss [expr {$wanted - [tap_arrival $tap]}]
      if {$miss >= 0 && $miss < $best_miss} {
        set best_miss $miss
        set best $tap
      }
    }
    set radius [expr {2 * $radius}]
    set near [taps_within $radius $buffer_x $buffer_y]
  }
  if {$best eq ""} {
    set best $first
  }
  $input disconnect
  $input connect [lindex $best 0]
  if {[llength [[lindex $best 0] getITerms]] >= 9} {
    set taps [lsearch -all -inline -not -exact $taps $best]
  }
  puts $report [format "%s: branch delay %.3f ns, wanted tap arrival %.3f ns, tap %s at %.3f ns" $key $branch_delay \
    $wanted [[lindex $best 1] getName] [tap_arrival $best]]
  set stage 0
  while 1 {
    estimate_parasitics -placement
    lassign [group_leads $key] least_lead most_lead
    puts $report [format "%s: %d delay buffers, macros lead by %.3f to %.3f ns" $key $stage $least_lead $most_lead]
    if {$most_lead <= $::env(MACRO_CLOCK_LEAD_MAX_NS) || $stage >= 16} {
      break
    }
    set delayed [add_buffer $::env(MACRO_CLOCK_DELAY_BUFFER) macro_clock_delay_${key}_$stage $buffer_x $buffer_y [$input getNet]]
    $input disconnect
    $input connect $delayed
    incr stage
  }
}
estimate_parasitics -placement
set register_mean [mean_arrival $register_clocks]
set leads [lmap pin $macro_pins {expr {$register_mean - [get_property $pin arrival_max_rise]}}]
puts $report [format "all macros lead the register mean (%.3f ns) by %.3f to %.3f ns" $register_mean \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
close $report
puts [exec cat $::env(REPORTS_DIR)/cts_macro_branch.txt]
global_connect

# Clock nets keep the default rule. With double width and spacing on the 268 nets above the leaves, 108 of them
# came out of detailed routing in two pieces, which sign-off's lvs reads as opens and its extraction as partial
# parasitics (run route_a0).

# LEGALIZE
join_region_groups
detailed_placement
estimate_parasitics -placement
sta::redirect_file_begin $::env(REPORTS_DIR)/cts_tree.txt
report_cts
sta::redirect_file_end
write_db $::env(CTS_TREE_DB)

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# TIMING REPAIR
# Setup and hold in functional mode at both corners, then hold in shift mode, whose port delays differ. The
# functional constraints are read last, for the reports.
estimate_parasitics -placement
repair_design -slew_margin $::env(DESIGN_MARGIN_PCT) -cap_margin $::env(DESIGN_MARGIN_PCT)
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_NS) -hold_margin $::env(HOLD_MARGIN_NS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
read_sdc $::env(FUNC_SDC)

# DETAILED PLACEMENT
join_region_groups
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_corners $::env(REPORTS_DIR)/cts_timing.txt "func constraints, placement parasitics"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/cts_hold_paths.txt
report_clock_skew > $::env(REPORTS_DIR)/cts_skew.txt

sta::redirect_file_begin $::env(REPORTS_DIR)/cts_cells.txt
report_cell_usage -verbose
sta::redirect_file_end

write_db $::env(CTS_DB)
