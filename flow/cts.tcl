source flow/corners.tcl
read_db $::env(PLACE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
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
    set gated_net [[$inst findITerm GCLK] getNet]
    if {[llength [$gated_net getITerms]] - 1 > $::env(CTS_CLUSTER_SIZE)} {
      lappend tree_nets [$gated_net getName]
      incr gate_trees
    } else {
      incr gate_leaves
    }
  }
}
puts "clock gates: $gate_leaves drive their registers directly, $gate_trees get a tree"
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

# MACRO BRANCH
# The banks of one column face each other across the channel, and one buffer in the channel between their clock
# pins drives both. The two buffers share one buffer in the north band between their pins. A branch root in the
# channel drives these group buffers, and it taps the register tree where the macros then lead the register mean
# by MACRO_CLOCK_LEAD_NS at the slow corner.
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

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set branch_root_net [odb::dbNet_create $block macro_clock_root_out]
$branch_root_net setSigType CLOCK
set root_x 0.0
set root_y 0.0
set bank_groups 0
dict for {key members} $groups {
  set x [expr {([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]) / double([llength $members])}]
  set y [expr {([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]) / double([llength $members])}]
  set net [add_buffer $::env(MACRO_CLOCK_BUFFER) macro_clock_$key $x $y $branch_root_net]
  foreach member $members {
    [lindex $member 0] connect $net
  }
  if {[string match bank_* $key]} {
    set root_x [expr {$root_x + $x}]
    set root_y [expr {$root_y + $y}]
    incr bank_groups
  }
}
set root_x [expr {$root_x / $bank_groups}]
set root_y [expr {$root_y / $bank_groups}]
set branch_root [odb::dbInst_create $block $buffer_master macro_clock_root]
$branch_root setLocation [expr {int($root_x)}] [expr {int($root_y)}]
$branch_root setPlacementStatus PLACED
[$branch_root findITerm X] connect $branch_root_net
set branch_input [$branch_root findITerm A]
global_connect

# Tree buffers of clk above the clock gates, with room for one more load, as taps for the branch.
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
    if {$output eq "NULL" || $output eq $branch_root_net} {
      continue
    }
    lappend pending $output
    if {[llength [$output getITerms]] <= 8} {
      lassign [$inst getLocation] x y
      lappend taps [list $output $inst $x $y]
    }
  }
}

set macro_pins [lmap iterm $macro_clocks {iterm_pin $iterm}]
set lead $::env(MACRO_CLOCK_LEAD_NS)
estimate_parasitics -placement
set register_mean [mean_arrival $register_clocks]

# Tap: the branch's own delay is measured once from the first tap. The taps whose arrival, with that delay, comes
# nearest the wanted lead are then tried in turn, and the one that centres the macros' leads on MACRO_CLOCK_LEAD_NS
# is kept. Distance from the branch root is weighed at 0.2 ns a millimetre, so that the tap stays near it. A choice
# from the branch's estimated delay alone had left the macros 0.1 ns late.
proc macro_leads {} {
  set register_mean [mean_arrival $::register_clocks]
  set leads [lmap pin $::macro_pins {expr {$register_mean - [get_property $pin arrival_max_rise]}}]
  return [list $register_mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
proc tap_arrival {tap} {
  return [get_property [get_pins "[[lindex $tap 1] getName]/X"] arrival_max_rise]
}

set report [open $::env(REPORTS_DIR)/cts_macro_branch.txt w]
$branch_input connect [lindex [lindex $taps 0] 0]
estimate_parasitics -placement
set branch_delay [expr {[mean_arrival $macro_pins] - [tap_arrival [lindex $taps 0]]}]
set wanted [expr {[mean_arrival $register_clocks] - $lead - $branch_delay}]
puts $report [format "branch delay %.3f ns, wanted tap arrival %.3f ns" $branch_delay $wanted]
set ranked {}
foreach tap $taps {
  lassign $tap net inst x y
  set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
  lappend ranked [list [expr {abs([tap_arrival $tap] - $wanted) + 0.0002 * $distance}] $net $inst]
}
set best_miss 1e9
foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
  lassign $candidate cost net inst
  $branch_input disconnect
  $branch_input connect $net
  estimate_parasitics -placement
  lassign [macro_leads] register_mean least_lead most_lead
  set miss [expr {abs(($least_lead + $most_lead) / 2.0 - $lead)}]
  puts $report [format "tap %s: macros lead by %.3f to %.3f ns" [$inst getName] $least_lead $most_lead]
  if {$miss < $best_miss} {
    set best_miss $miss
    set tap_net $net
    set tap_inst $inst
  }
}
$branch_input disconnect
$branch_input connect $tap_net

# Delay: buffers between the tap and the branch root, one at a time, while the macro that leads most still leads by
# more than MACRO_CLOCK_LEAD_MAX_NS. Each macro's lead is the register mean less its own clock arrival.
set stage 0
while 1 {
  estimate_parasitics -placement
  lassign [macro_leads] register_mean least_lead most_lead
  puts $report [format "tap %s, %d delay buffers: registers %.3f ns, macros lead by %.3f to %.3f ns" \
    [$tap_inst getName] $stage $register_mean $least_lead $most_lead]
  if {$most_lead <= $::env(MACRO_CLOCK_LEAD_MAX_NS) || $stage >= 10} {
    break
  }
  set input_net [$branch_input getNet]
  set delayed [add_buffer $::env(MACRO_CLOCK_DELAY_BUFFER) macro_clock_delay_$stage $root_x $root_y $input_net]
  $branch_input disconnect
  $branch_input connect $delayed
  incr stage
}
close $report
puts [exec cat $::env(REPORTS_DIR)/cts_macro_branch.txt]
global_connect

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
repair_design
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
