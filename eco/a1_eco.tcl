package require json

read_db $::env(A1_START_DB)
set block [ord::get_db_block]
source eco/a1_common.tcl
set reports $::env(A1_REPORTS_DIR)
file mkdir $reports

# GLOBAL ROUTE
# The global router takes the routed A0's guides as the block's routing, so that it routes the nets that the edits
# change around every other net (global_route -end_incremental below), and the detailed router then finds a guide
# for every net (eco/a1_route.tcl). Without the A0 routing loaded, an incremental global route sees an empty block;
# the scratch routes and cleanups that stood in for it stopped at tens to hundreds of markers (runs a1_release_next,
# a1_cleanup_next, a1_hold). A database holds its guides, but the global router reads them only from a file.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
$block writeGuides $::env(A1_START_GUIDES)
read_guides $::env(A1_START_GUIDES)
global_route -start_incremental
set errors {}
set warnings {}

set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "no instance $name in the database"
  }
  return [dict get $::inst_by_name $name]
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  return $iterm
}

proc microns {point} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [format "(%.2f, %.2f)" [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc signal_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# Net at the root of a buffer tree, followed upwards from a net
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Nets of a buffer tree, from its root downwards
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# INSTANCES BEFORE THE CHANGE
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set instances_before [instance_states]

# PATCH NETLISTS
# Yosys writes one pin a line, so a line-based reader is enough. Each cell becomes
# {module name master {pin net ...}}, with nets named as in the module.
proc read_patch {path} {
  set cells {}
  set module ""
  set cell ""
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
      set module $name
    } elseif {[regexp {^(sg13g2_\w+)\s+(\S+)\s*\($} $line -> master name]} {
      set cell [list $module [string trimleft $name \\] $master {}]
    } elseif {$cell ne "" && [regexp {^\.(\w+)\((.*)\),?$} $line -> pin net]} {
      set net [string trimleft [string trim $net] \\]
      if {$net eq "" || [regexp {^\d+'} $net]} {
        error "$path: [lindex $cell 1]/$pin is not on a named net ($net)"
      }
      lset cell 3 [concat [lindex $cell 3] [list $pin $net]]
    } elseif {$cell ne "" && $line eq ");"} {
      lappend cells $cell
      set cell ""
    } elseif {[regexp {^assign\s+\S+\s*=\s*\d+'[bh]0+;$} $line]} {
      # An output that the binding leaves open is tied low in the patch and drives nothing.
      continue
    } elseif {[regexp {^assign\s} $line]} {
      error "$path: assignments are not supported ($line)"
    }
  }
  close $channel
  return $cells
}

set patch_cells {}
foreach module $::env(A1_PATCHES) {
  set patch_cells [concat $patch_cells [read_patch [file join $::env(A1_SPARE_MAP) $module.v]]]
}

# PORT BINDINGS
set channel [open [file join $::env(A1_SPARE_MAP) ports.json] r]
set bindings [dict create]
foreach entry [json::json2dict [read $channel]] {
  if {[lsearch -exact $::env(A1_PATCHES) [dict get $entry module]] >= 0} {
    dict set bindings "[dict get $entry module]:[dict get $entry port]" $entry
  }
}
close $channel

# Patch masters are the spare functions. Scan replacement gave the flops their scan twin.
proc spare_master {master} {
  return [list $master [regsub {^sg13g2_} $master sg13g2_s]]
}

# The A0 pin behind a port, from the driver that ports.json names. Repair buffers can stand between that driver
# and the net's old loads, so the net is taken at the driver. Synthesis names its gates by number, so a binding
# made for another A0 netlist could name a cell that exists with another function: the driver's function and
# net name must both agree with ports.json.
proc bound_net {entry} {
  set driven_by [dict get $entry driven_by]
  if {[regexp {^port (\S+)$} $driven_by -> port]} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    return [$bterm getNet]
  }
  if {[regexp {^(.*)/(\w+) \((\S+)\)$} $driven_by -> name pin master]} {
    set iterm [find_iterm $name $pin]
    set net [$iterm getNet]
    set family [regsub {_\d+$} [[[$iterm getInst] getMaster] getName] ""]
    set families [spare_master [regsub {_\d+$} $master ""]]
    if {[lsearch -exact $families $family] < 0 || $net eq "NULL" || [plain [$net getName]] ne [dict get $entry a0_net]} {
      error "ports.json does not fit this database at $name/$pin ([[[$iterm getInst] getMaster] getName] on\
        [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], expected $master on [dict get $entry a0_net]):\
        regenerate eco/spare_map for this A0 netlist"
    }
    return $net
  }
  error "cannot read the driver of [dict get $entry module].[dict get $entry port]: $driven_by"
}

# Patch nets: each module net maps to one key. Ports bound to A0 nets map to the A0 net, and ports that join two
# modules share the name that ports.json gives them.
set net_keys [dict create]
set a0_nets [dict create]
set takeovers [dict create]
set moved_pins [dict create]
foreach cell $patch_cells {
  lassign $cell module name master pins
  foreach {pin local} $pins {
    set id "$module:$local"
    if {[dict exists $net_keys $id]} {
      continue
    }
    if {![dict exists $bindings "$module:$local"]} {
      dict set net_keys $id "$module.$local"
      continue
    }
    set entry [dict get $bindings "$module:$local"]
    set kind [dict get $entry bound_by]
    switch -- $kind {
      net - function - pin_net - port {
        set net [bound_net $entry]
        dict set net_keys $id "a0:[plain [$net getName]]"
        dict set a0_nets "a0:[plain [$net getName]]" $net
      }
      drive_net {
        set net_name [dict get $entry a0_net]
        if {![dict exists $net_by_name $net_name]} {
          error "no net $net_name to take over for $module.$local"
        }
        if {![regexp {from (\S+)/(\w+),} [dict get $entry driven_by] -> old_driver old_pin]} {
          error "cannot read the old driver of $net_name: [dict get $entry driven_by]"
        }
        dict set net_keys $id "a0:$net_name"
        dict set a0_nets "a0:$net_name" [dict get $net_by_name $net_name]
        dict set takeovers "a0:$net_name" [list $old_driver $old_pin]
      }
      drive_pin {
        if {![regexp {^(.*)/(\w+) moves from net (\S+) } [dict get $entry driven_by] -> target_inst target_pin old_net]} {
          error "cannot read the moved pin of $module.$local: [dict get $entry driven_by]"
        }
        dict set net_keys $id "$module.$local"
        dict set moved_pins "$module.$local" [list $target_inst $target_pin $old_net]
      }
      open {
        dict set net_keys $id "$module.$local"
      }
      patch {
        if {[dict get $entry direction] eq "output"} {
          dict set net_keys $id "a1_patch.${module}_$local"
        } else {
          dict set net_keys $id [dict get $entry a0_net]
        }
      }
      default {
        error "unknown binding $kind for $module.$local"
      }
    }
  }
}


set spares {}
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp $spare_name [plain [$inst getName]] -> group index] && [spare_free $inst]} {
    set clock ""
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set clock [plain [[tree_root [$clock_pin getNet]] getName]]
    }
    lappend spares $inst
    dict set spare_groups $inst [list $group [[$inst getMaster] getName] $clock [center $inst]]
  }
}
puts "a1: [llength $spares] free spare cells"

# ANCHORS
# Each patch cell is drawn to the A0 pins that it connects to: the driver of a net that it reads, the loads of a
# net that it takes over, and the pin that moves onto its output. Cells inside the patch take the mean of their
# neighbours, relaxed over the patch nets.
proc net_anchor {key} {
  if {[dict exists $::takeovers $key]} {
    set points {}
    foreach iterm [[dict get $::a0_nets $key] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [center [$iterm getInst]]
      }
    }
    foreach bterm [[dict get $::a0_nets $key] getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    return [mean $points]
  }
  if {[dict exists $::a0_nets $key]} {
    set net [dict get $::a0_nets $key]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      return [center [$driver getInst]]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  if {[dict exists $::moved_pins $key]} {
    return [center [find_inst [lindex [dict get $::moved_pins $key] 0]]]
  }
  return {}
}


set cell_keys [dict create]
set cells_on_key [dict create]
foreach cell $patch_cells {
  lassign $cell module name master pins
  set id "$module/$name"
  set keys {}
  foreach {pin local} $pins {
    if {[lsearch -exact $tree_pins $pin] >= 0} {
      continue
    }
    set key [dict get $net_keys "$module:$local"]
    lappend keys $key
    dict lappend cells_on_key $key $id
  }
  dict set cell_keys $id $keys
}

set fixed [dict create]
set all_anchors {}
dict for {id keys} $cell_keys {
  set points {}
  foreach key $keys {
    set point [net_anchor $key]
    if {$point ne ""} {
      lappend points $point
      lappend all_anchors $point
    }
  }
  dict set fixed $id $points
}
set start [mean $all_anchors]

proc relax {positions rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    dict for {id keys} $::cell_keys {
      if {[dict exists $::placed $id]} {
        dict set next $id [dict get $::placed $id]
        continue
      }
      set points [dict get $::fixed $id]
      foreach key $keys {
        set others {}
        foreach other [dict get $::cells_on_key $key] {
          if {$other ne $id} {
            lappend others [dict get $positions $other]
          }
        }
        if {[llength $others] > 0} {
          lappend points [mean $others]
        }
      }
      dict set next $id [expr {[llength $points] > 0 ? [mean $points] : [dict get $positions $id]}]
    }
    set positions $next
  }
  return $positions
}

set placed [dict create]
set positions [dict create]
dict for {id keys} $cell_keys {
  dict set positions $id $start
}
set positions [relax $positions 30]

# ORDER
# Cells beside the A0 pins are matched first, then their neighbours, so that the cells next to the A0 nets, and
# the request path among them, take the nearest spares.
set order {}
set level [dict create]
dict for {id points} $fixed {
  if {[llength $points] > 0} {
    dict set level $id 0
    lappend order $id
  }
}
for {set index 0} {$index < [llength $order]} {incr index} {
  set id [lindex $order $index]
  foreach key [dict get $cell_keys $id] {
    foreach other [dict get $cells_on_key $key] {
      if {![dict exists $level $other]} {
        dict set level $other [expr {[dict get $level $id] + 1}]
        lappend order $other
      }
    }
  }
}
dict for {id keys} $cell_keys {
  if {![dict exists $level $id]} {
    lappend order $id
  }
}

# SPARE CHOICE
# Nearest free spare of the same function, and for a flop of the same clock, first among the groups planned
# beside the patch's logic, then anywhere.
set masters [dict create]
set clocks [dict create]
foreach cell $patch_cells {
  lassign $cell module name master pins
  dict set masters "$module/$name" $master
  set clock ""
  if {[dict exists $pins CLK]} {
    set clock [dict get $net_keys "$module:[dict get $pins CLK]"]
    set clock [string range $clock 3 end]
  }
  dict set clocks "$module/$name" $clock
}

set used [dict create]
set choice [dict create]
set anchors [dict create]
foreach id $order {
  set module [lindex [split $id /] 0]
  set master [dict get $masters $id]
  set clock [dict get $clocks $id]
  set positions [relax $positions 10]
  set anchor [dict get $positions $id]
  dict set anchors $id $anchor
  set preferred {}
  if {[dict exists $::env(A1_SPARE_GROUPS) $module]} {
    set preferred [dict get $::env(A1_SPARE_GROUPS) $module]
  }
  set best ""
  foreach pass {preferred any} {
    set best_distance ""
    foreach inst $spares {
      lassign [dict get $spare_groups $inst] group spare_master spare_clock location
      if {[dict exists $used $inst] || [lsearch -exact [spare_master $master] $spare_master] < 0} {
        continue
      }
      if {$clock ne "" && $spare_clock ne $clock} {
        continue
      }
      if {$pass eq "preferred" && [lsearch -exact $preferred $group] < 0} {
        continue
      }
      set gap [distance $anchor $location]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    lappend errors "no free spare $master[expr {$clock ne {} ? " on $clock" : {}}] for $id near [microns $anchor]"
    continue
  }
  dict set used $best $id
  dict set choice $id $best
  dict set placed $id [lindex [dict get $spare_groups $best] 3]
  if {$pass eq "any" && [llength $preferred] > 0} {
    lappend warnings "$id ($master) taken outside [join $preferred {, }], from [plain [$best getName]]"
  }
}
if {[llength $errors] > 0} {
  foreach message $errors {
    puts "ERROR a1: $message"
  }
  error "a1: [llength $errors] patch cells have no free spare"
}

set channel [open [file join $reports a1_spares.txt] w]
puts $channel [format "%-48s %-16s %-40s %-20s %s" "Patch cell" Master Spare "Location (um)" "From anchor (um)"]
foreach id $order {
  set inst [dict get $choice $id]
  set location [lindex [dict get $spare_groups $inst] 3]
  puts $channel [format "%-48s %-16s %-40s %-20s %.1f" $id [dict get $masters $id] [plain [$inst getName]] \
    [microns $location] [expr {double([distance $location [dict get $anchors $id]]) / [$block getDefUnits]}]]
}
close $channel
puts "a1: [dict size $choice] spare cells chosen, see [file join $reports a1_spares.txt]"

# EDITS
# The nets that the edits touch lose their wires, and the global router routes them again (eco/a1_route.tcl routes
# them in detail).
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched $net $net
  }
}

# Moves a pin to a net, or leaves it open for an empty net, and keeps the instance for rerouting.
set rewired [dict create]
proc rewire {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
    touch $net
  }
  dict set ::rewired [$iterm getInst] 1
}

# Old drivers of the nets that the patch takes over keep their place, with their outputs left open.
set patch_nets $a0_nets
dict for {key old} $takeovers {
  lassign $old name pin
  set iterm [find_iterm $name $pin]
  if {[$iterm getNet] ne [dict get $a0_nets $key]} {
    error "$name/$pin does not drive [string range $key 3 end]"
  }
  rewire $iterm ""
}

# Tie-offs of the chosen spares. The scan pins stay on their chain, and clock and reset pins are judged below.
set freed_ties [dict create]
dict for {id inst} $choice {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [lsearch -exact [concat $scan_pins $tree_pins] $pin] >= 0} {
      continue
    }
    dict set freed_ties [$net getName] $net
    rewire $iterm ""
  }
}

# A flop's output already drives the scan chain, and that net becomes the patch net.
foreach cell $patch_cells {
  lassign $cell module name master pins
  set inst [dict get $choice "$module/$name"]
  foreach {pin local} $pins {
    set key [dict get $net_keys "$module:$local"]
    set iterm [$inst findITerm $pin]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[dict exists $patch_nets $key]} {
      error "$module/$name/$pin drives the scan chain and cannot also drive [string range $key 3 end]"
    }
    set net [$iterm getNet]
    $net rename [db_name $key]
    dict set patch_nets $key $net
    touch $net
  }
}

foreach cell $patch_cells {
  lassign $cell module name master pins
  set inst [dict get $choice "$module/$name"]
  foreach {pin local} $pins {
    if {[lsearch -exact $tree_pins $pin] >= 0} {
      continue
    }
    set key [dict get $net_keys "$module:$local"]
    if {![dict exists $patch_nets $key]} {
      if {[$block findNet [db_name $key]] ne "NULL"} {
        error "net $key exists in the database"
      }
      dict set patch_nets $key [odb::dbNet_create $block [db_name $key]]
    }
    set net [dict get $patch_nets $key]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      rewire $iterm $net
    }
    touch $net
  }
}

# Pins that move onto a patch output
dict for {key move} $moved_pins {
  lassign $move name pin old_net
  set iterm [find_iterm $name $pin]
  if {[$iterm getNet] eq "NULL" || [plain [[$iterm getNet] getName]] ne $old_net} {
    error "$name/$pin is not on net $old_net"
  }
  rewire $iterm [dict get $patch_nets $key]
}

# Clock and reset of the patch flops. A spare flop already on the right tree keeps its pin. Otherwise the pin
# moves to the nearest net of that tree with room under the fanout limit.
set max_fanout $::env(A1_MAX_FANOUT)
proc nearest_tree_net {root point} {
  set best ""
  set best_distance ""
  foreach net [tree_nets $root] {
    if {[load_count $net] >= $::max_fanout} {
      continue
    }
    foreach iterm [signal_pins $net] {
      set gap [distance $point [center [$iterm getInst]]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return $best
}

set tree_moves {}
foreach cell $patch_cells {
  lassign $cell module name master pins
  set inst [dict get $choice "$module/$name"]
  foreach {pin local} $pins {
    if {[lsearch -exact $tree_pins $pin] < 0} {
      continue
    }
    set root [dict get $patch_nets [dict get $net_keys "$module:$local"]]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [tree_root $net] eq $root} {
      continue
    }
    if {$pin eq "CLK"} {
      error "[plain [$inst getName]] is not clocked by [plain [$root getName]]"
    }
    set target [nearest_tree_net $root [center $inst]]
    if {$target eq ""} {
      lappend errors "no net of the [plain [$root getName]] tree has room for [plain [$inst getName]]/$pin"
      continue
    }
    rewire $iterm $target
    lappend tree_moves "[pin_name $iterm]: [plain [$net getName]] -> [plain [$target getName]]"
  }
}

# DEAD LOADS
# The old drivers' cones now drive nothing. With A1_CUT_DEAD_LOADS set, their inputs are moved onto tie-low nets, so
# that the nets they loaded, the grant request nets among them, keep only live loads; antenna diodes on a dead net
# stay. The A1 flow leaves it off (eco/a1.mk): the cones keep their inputs and leave their outputs open.
proc keeps_live {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match "sg13g2_tie*" [$master getName]]} {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc dead_output {inst dead} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && ![dict exists $dead [$load getInst]] && $master ne "sg13g2_antennanp"} {
        return 0
      }
    }
  }
  return 1
}

set dead [dict create]
set cut_pins {}
if {$::env(A1_CUT_DEAD_LOADS)} {
  set queue {}
  dict for {key old} $takeovers {
    lappend queue [find_inst [lindex $old 0]]
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $dead $inst] || [keeps_live $inst] || [dict exists $used $inst] || ![dead_output $inst $dead]} {
      continue
    }
    dict set dead $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL"} {
          lappend queue [$driver getInst]
        }
      }
    }
  }

  set tie_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
      set net [[$inst findITerm L_LO] getNet]
      if {$net ne "NULL"} {
        lappend tie_nets [list $net [center $inst]]
      }
    }
  }
  dict for {inst flag} $dead {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL" && [dict exists $dead [$driver getInst]]} {
        continue
      }
      set best ""
      set best_distance ""
      foreach tie $tie_nets {
        lassign $tie net location
        if {[load_count $net] >= $max_fanout} {
          continue
        }
        set gap [distance $location [center $inst]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $net
          set best_distance $gap
        }
      }
      if {$best eq ""} {
        lappend errors "no tie-low net has room for [pin_name $iterm]"
        continue
      }
      lappend cut_pins "[pin_name $iterm]: [plain [[$iterm getNet] getName]] -> [plain [$best getName]]"
      rewire $iterm $best
    }
  }
}
puts "a1: [dict size $dead] A0 cells left without loads, [llength $cut_pins] of their inputs tied low"

# REPEATERS
# A net that a patch cell drives, with loads more than A1_REPEATER_UM from its driver (Manhattan distance between
# cell centres), is split by free spare buffers, each at most about that far from the last, on the way to those
# loads. The AXI error bit runs from the R port at the north-east corner to the register block at the south-west,
# about 2.8 mm: unsplit, on the A0 of commit 71a9e57, it loaded its drive-1 flop with 0.48 pF.
set repeated_from [dict create]
set repeater_lines {}
set dbu [$block getDefUnits]
set repeater_step [expr {$::env(A1_REPEATER_UM) * $dbu}]
proc pin_point {pin} {
  if {[string match "*dbBTerm*" $pin]} {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [center [$pin getInst]]
}
set patch_drivers [dict create]
dict for {id inst} $choice {
  dict set patch_drivers $inst 1
}
foreach key [lsort [dict keys $patch_nets]] {
  set net [dict get $patch_nets $key]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![dict exists $patch_drivers [$driver getInst]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  # Loads within one step of the driver stay on the patch net (the sticky bit's own feedback among them); the
  # others move to the end of the chain.
  set start [center [$driver getInst]]
  set far {}
  set points {}
  foreach pin $loads {
    if {[distance $start [pin_point $pin]] > $repeater_step} {
      lappend far $pin
      lappend points [pin_point $pin]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set span [tcl::mathfunc::max {*}[lmap point $points {distance $start $point}]]
  set loads $far
  # Each repeater is the free spare buffer within one step of the last that leaves the least way to the loads;
  # where none is within a step (the macros stand between the bands), the nearest that leaves less way.
  set end [mean $points]
  set chain {}
  set current $start
  while {[distance $current $end] > $repeater_step} {
    set remaining [distance $current $end]
    set best ""
    set best_left ""
    set fallback ""
    set fallback_gap ""
    foreach inst $spares {
      if {[dict exists $used $inst] || [lindex [dict get $spare_groups $inst] 1] ne "sg13g2_buf_1"} {
        continue
      }
      set location [lindex [dict get $spare_groups $inst] 3]
      set left [distance $location $end]
      if {$left >= $remaining} {
        continue
      }
      set gap [distance $current $location]
      if {$gap <= $repeater_step} {
        if {$best_left eq "" || $left < $best_left} {
          set best $inst
          set best_left $left
        }
      } elseif {$fallback_gap eq "" || $gap < $fallback_gap} {
        set fallback $inst
        set fallback_gap $gap
      }
    }
    if {$best eq ""} {
      set best $fallback
    }
    if {$best eq ""} {
      lappend errors "no free spare buffer to repeat [plain [$net getName]] from [microns $current]"
      break
    }
    dict set used $best "repeater of $key"
    lappend chain $best
    set current [lindex [dict get $spare_groups $best] 3]
  }
  set previous $net
  set index 0
  foreach inst $chain {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {[$input getNet] ne "NULL"} {
      dict set freed_ties [[$input getNet] getName] [$input getNet]
    }
    if {[$output getNet] ne "NULL"} {
      error "spare buffer [plain [$inst getName]] drives [plain [[$output getNet] getName]]"
    }
    rewire $input $previous
    set repeated [odb::dbNet_create $block [db_name "[plain [$net getName]]_repeated_$index"]]
    rewire $output $repeated
    dict set repeated_from $repeated $net
    set previous $repeated
    incr index
  }
  foreach pin $loads {
    if {[string match "*dbBTerm*" $pin]} {
      $pin disconnect
      $pin connect $previous
      touch $net
      touch $previous
    } else {
      rewire $pin $previous
    }
  }
  lappend repeater_lines "[plain [$net getName]]: farthest load [format %.0f [expr {double($span) / $dbu}]] um away,\
    [llength $chain] repeaters: [join [lmap inst $chain {plain [$inst getName]}] {, }]"
}
puts "a1: [llength $repeater_lines] patch nets split by repeaters"

# HOLD DELAY
# An input port that feeds a patch flop through a short cone reaches it early at the fast corner: axi_rresp[1] to
# the AXI error flop, through two spare gates, missed hold by 0.051 ns (run a1_lead_grt), where the A0 ECO stage
# had put hold buffers on its own port paths. A1 cannot add a cell, so the patch loads of each port's net in
# A1_DELAY_NETS move behind a chain of A1_DELAY_BUFFERS free spare buffers.
# Each chain starts at its port, each buffer the free one nearest the chain's last point, and every port takes
# its first buffer before any takes a second, so that the ports' own nets stay short: a port's net can take no
# antenna load, and with buffers chosen nearest the loads, one port after the other, the second bit's net ran to a
# core group and broke the antenna rule at 1.90 of the limit (run a1_lead_jumpers).
set delay_lines {}
set chains [dict create]
foreach name $::env(A1_DELAY_NETS) {
  if {![dict exists $net_by_name $name]} {
    lappend errors "no net $name to delay"
    continue
  }
  set net [dict get $net_by_name $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $patch_drivers [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    lappend errors "no patch load on $name to delay"
    continue
  }
  set ports [$net getBTerms]
  if {[llength $ports] == 0} {
    lappend errors "$name is not a port's net"
    continue
  }
  # net, patch loads, last point, last net of the chain, buffers
  dict set chains $name [list $net $loads [pin_point [lindex $ports 0]] $net {}]
}
for {set index 0} {$index < $::env(A1_DELAY_BUFFERS)} {incr index} {
  dict for {name chain} $chains {
    lassign $chain net loads current previous buffers
    set best ""
    set best_gap ""
    foreach inst $spares {
      if {[dict exists $used $inst] || [lindex [dict get $spare_groups $inst] 1] ne "sg13g2_buf_1"} {
        continue
      }
      set gap [distance [lindex [dict get $spare_groups $inst] 3] $current]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      lappend errors "no free spare buffer to delay $name"
      continue
    }
    dict set used $best "hold delay of $name"
    set input [$best findITerm A]
    set output [$best findITerm X]
    if {[$input getNet] ne "NULL"} {
      dict set freed_ties [[$input getNet] getName] [$input getNet]
    }
    if {[$output getNet] ne "NULL"} {
      error "spare buffer [plain [$best getName]] drives [plain [[$output getNet] getName]]"
    }
    rewire $input $previous
    set delayed [odb::dbNet_create $block [db_name "${name}_delayed_$index"]]
    rewire $output $delayed
    dict set chains $name [list $net $loads [lindex [dict get $spare_groups $best] 3] $delayed [concat $buffers $best]]
  }
}
dict for {name chain} $chains {
  lassign $chain net loads current previous buffers
  foreach pin $loads {
    rewire $pin $previous
  }
  # The connectivity check below reads the patch pins through the chain.
  dict set repeated_from $previous $net
  lappend delay_lines "$name: [llength $loads] patch loads behind [join [lmap inst $buffers {plain [$inst getName]}] {, }]"
}
puts "a1: [llength $delay_lines] nets delayed for hold"

# Tie nets that lost every load. The tie cell stays in place with its output open, and the net is removed with its
# wire in the ROUTE section below. (Destroyed while an incremental global route held them as changed nets, they
# stopped it with signal 11 at -end_incremental in run a1_route_a0; the same edits under the global router of
# experiment exp_a1_grt ran through.)
set emptied_nets {}
dict for {name net} $freed_ties {
  if {[load_count $net] == 0} {
    lappend emptied_nets $net
  }
}
set emptied [llength $emptied_nets]

if {[llength $errors] > 0} {
  foreach message $errors {
    puts "ERROR a1: $message"
  }
  error "a1: [llength $errors] errors in the edits"
}

# REGISTER NAMES
# Each spare flop that the patch uses takes the name of its A1 register, and its output net the register's net
# name, as the A1 synthesis has them. Equivalence pairs registers by name, and the crossing list names them.
set renamed {}
set renamed_to [dict create]
if {$::env(A1_REGISTER_NAMES)} {
  set channel [open [file join $::env(A1_SPARE_MAP) ports.md] r]
  foreach line [split [read $channel] "\n"] {
    set fields [lmap field [split [string trim $line |] |] {string trim $field}]
    if {[llength $fields] != 5 || ![dict exists $choice "[lindex $fields 0]/[lindex $fields 1]"]} {
      continue
    }
    lassign $fields module flop register
    set inst [dict get $choice "$module/$flop"]
    set net_name [regsub {\$.*$} $register ""]
    if {[$block findInst [db_name $register]] ne "NULL" || [$block findNet [db_name $net_name]] ne "NULL"} {
      error "$register or its net exists in the database"
    }
    lappend renamed "[plain [$inst getName]] -> $register"
    dict set renamed_to [$inst getName] [db_name $register]
    $inst rename [db_name $register]
    [[$inst findITerm Q] getNet] rename [db_name $net_name]
  }
  close $channel
  set flops [llength [lsearch -all [dict values $masters] *dfrbpq*]]
  if {[llength $renamed] != $flops} {
    error "ports.md names [llength $renamed] of the $flops patch flops"
  }
}

# CONNECTIVITY
# Every patch pin is on its net, and every touched net has exactly one driver.
foreach cell $patch_cells {
  lassign $cell module name master pins
  set inst [dict get $choice "$module/$name"]
  foreach {pin local} $pins {
    set net [[$inst findITerm $pin] getNet]
    set key [dict get $net_keys "$module:$local"]
    if {[lsearch -exact $tree_pins $pin] >= 0} {
      set ok [expr {$net ne "NULL" && [tree_root $net] eq [dict get $patch_nets $key]}]
    } else {
      if {[dict exists $repeated_from $net]} {
        set net [dict get $repeated_from $net]
      }
      set ok [expr {$net eq [dict get $patch_nets $key]}]
    }
    if {!$ok} {
      lappend errors "[plain [$inst getName]]/$pin is not on $key"
    }
  }
}
set fanout_over {}
dict for {key net} $touched {
  set name [$net getName]
  set drivers [llength [lsearch -all -inline [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    lappend errors "net [plain $name] has $drivers drivers"
  }
  if {[load_count $net] > $max_fanout} {
    lappend fanout_over "[plain $name] ([load_count $net] loads)"
  }
}
if {[llength $errors] > 0} {
  foreach message $errors {
    puts "ERROR a1: $message"
  }
  error "a1: [llength $errors] connectivity errors"
}

set channel [open [file join $reports a1_edits.txt] w]
puts $channel "Nets taken over: [join [lmap key [dict keys $takeovers] {string range $key 3 end}] {, }]"
dict for {key move} $moved_pins {
  puts $channel "Pin moved: [lindex $move 0]/[lindex $move 1] from [lindex $move 2] to $key"
}
foreach line $tree_moves {
  puts $channel "Tree pin moved: $line"
}
foreach line $renamed {
  puts $channel "Renamed: $line"
}
foreach line $delay_lines {
  puts $channel "Delayed: $line"
}
foreach line $repeater_lines {
  puts $channel "Repeated: $line"
}
puts $channel "Dead A0 cells: [llength [dict keys $dead]]"
foreach line $cut_pins {
  puts $channel "Tied low: $line"
}
puts $channel "Tie nets emptied: $emptied (tie cells kept, outputs open)"
foreach line $warnings {
  puts $channel "Warning: $line"
}
foreach line $fanout_over {
  puts $channel "Over the fanout limit: $line"
}
puts $channel "Touched nets: [dict size $touched]"
foreach name [lsort [lmap net [dict values $touched] {plain [$net getName]}]] {
  puts $channel "  $name"
}
close $channel
foreach line [concat $warnings $fanout_over] {
  puts "WARNING a1: $line"
}
puts "a1: [dict size $touched] nets touched, see [file join $reports a1_edits.txt]"

# ROUTE
# A cell with some pins routed and others not can be left without a pin access pattern (DRT-1231), so every
# net of a rewired cell is routed again. Clock nets keep their wires. The touched nets lose their wires here; the
# global router routes the nets whose pins changed, and the others keep their A0 guides.
set rerouted_neighbours {}
dict for {inst flag} $rewired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![dict exists $touched $net]} {
      touch $net
      lappend rerouted_neighbours $net
    }
  }
}
foreach net $emptied_nets {
  dict unset touched $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbNet_destroy $net
}
puts "a1: [llength $rerouted_neighbours] more nets of rewired cells routed again, [dict size $touched] in all,\
  $emptied emptied tie nets removed"
set channel [open [file join $reports a1_rerouted.txt] w]
foreach name [lsort [lmap net [dict values $touched] {plain [$net getName]}]] {
  puts $channel $name
}
close $channel
# The same list with the names as the database keeps them, for the route and antenna steps
set channel [open $::env(A1_TOUCHED) w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel [$net getName]
}
close $channel

# INSTANCES AFTER THE CHANGE
# Metal only: every instance keeps its master, place, orientation and status, and none is added. Renamed
# flops are compared under their old names.
set instances_after [instance_states]
set differ {}
set renamed_from [dict create]
dict for {name state} $instances_before {
  set after_name [expr {[dict exists $renamed_to $name] ? [dict get $renamed_to $name] : $name}]
  dict set renamed_from $after_name $name
  if {![dict exists $instances_after $after_name]} {
    lappend differ "[plain $name] removed"
  } elseif {[dict get $instances_after $after_name] ne $state} {
    lappend differ "[plain $name] changed from {$state} to {[dict get $instances_after $after_name]}"
  }
}
dict for {name state} $instances_after {
  if {![dict exists $renamed_from $name]} {
    lappend differ "[plain $name] added ([lindex $state 0])"
  }
}
if {[llength $differ] > 0} {
  foreach line [lrange $differ 0 49] {
    puts "ERROR a1: $line"
  }
  error "a1: [llength $differ] instances differ from the start database"
}
puts "a1: all [dict size $instances_after] instances unchanged, [dict size $renamed_to] of them renamed"

global_route -end_incremental -verbose -allow_congestion

# DETOURS
# Around the arbiter's spare groups the global router finds too few tracks, and routes some touched nets far around
# them: on route_lead's A0 the queue heads' bank bits, 0.36 mm from their new loads, got 4.5 to 5.4 mm of guides,
# and once routed they loaded their flops with 0.9 pF (setup -4.08 ns, run a1_lead_grt). A net whose guides run
# longer than A1_DETOUR_FACTOR (A1_DETOUR_FACTOR_GATE where a gate, not a flop, drives it, mid-path) times its
# pins' half perimeter plus A1_DETOUR_GCELLS gcells is also given the gcells of its pins' bounding box, widened by
# A1_CORRIDOR_GCELLS, on every routing layer, with its pins' gcells on the layer below, unless that box overlaps a
# macro: the detailed router, which prefers the shorter way, routes it directly where it finds room, and keeps
# the global route's way out of the crowded spots. Tie nets keep their detours, since no path is timed through
# them. In experiment exp_a1_detour, corridors in place of the global route's guides left 8 markers after ten
# passes with 112 such nets (factor 1.5, 10 gcells, corridors of 1) and 37 after six with 33 (factor 2, 20
# gcells, corridors of 2), at the queue heads' flops beside bank 0 and among the spare groups; with 24 (factor 3)
# the route was clean in seven passes, but setup missed by 0.637 ns through u_xbar.granted[1], which a drive-1
# spare drove over 781 um of wire for pins 334 um apart. With the global route's guides kept, the 33 nets of
# factor 2 still left 6 markers after five passes, all but one at the queue heads' flops beside bank 0. Factor 2
# for the nets that a patch cell drives (run a1_lead_patch) routed clean and missed setup by 0.005 ns through the
# A0 gate _14601_ (drive 1), whose net took 418 um of wire to reach its new loads 235 um away.
set grid [$block getGCellGrid]
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
proc gcell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}
set routing_layers {}
set below ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  set min_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set max_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  if {$level == $min_level - 1} {
    set below $layer
  } elseif {$level >= $min_level && $level <= $max_level} {
    lappend routing_layers $layer
  }
}
set detours {}
dict for {key net} $touched {
  set pins [$net getITerms]
  if {[llength $pins] < 2 || [tie_net $net]} {
    continue
  }
  set length 0
  foreach guide [$net getGuides] {
    if {[$guide getViaLayer] eq "NULL" || [[$guide getViaLayer] getName] eq [[$guide getLayer] getName]} {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy]) - $gcell}]
    }
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  set half_perimeter [expr {$x2 - $x1 + $y2 - $y1}]
  set driver [driver_of $net]
  set factor $::env(A1_DETOUR_FACTOR)
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm CLK] eq "NULL"} {
    set factor $::env(A1_DETOUR_FACTOR_GATE)
  }
  if {$length <= $factor * $half_perimeter + $::env(A1_DETOUR_GCELLS) * $gcell} {
    continue
  }
  set widen $::env(A1_CORRIDOR_GCELLS)
  set last_column [expr {[llength $grid_x] - 2}]
  set last_row [expr {[llength $grid_y] - 2}]
  set c1 [expr {max(0, [gcell_index $grid_x $x1] - $widen)}]
  set c2 [expr {min($last_column, [gcell_index $grid_x $x2] + $widen)}]
  set r1 [expr {max(0, [gcell_index $grid_y $y1] - $widen)}]
  set r2 [expr {min($last_row, [gcell_index $grid_y $y2] + $widen)}]
  # No corridor over a macro: the route step holds Metal4 off the macros, and no other layer crosses a bank
  # upright. The corridor of a1_patch.eco_axi_error_axi_error_repeated_2, whose pins lie either side of bank 0,
  # spanned the bank, and in run r30 and in a repeat with Metal4 left out of it, the detailed router took a
  # 336 um Metal4 wire straight over the bank through the blockage (two shorts, with VSS and the blockage,
  # left after every pass). Such a net keeps the global route's guides alone.
  set corridor [list [lindex $grid_x $c1] [lindex $grid_y $r1] [lindex $grid_x [expr {$c2 + 1}]] \
    [lindex $grid_y [expr {$r2 + 1}]]]
  set over_macro 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      if {[lindex $corridor 0] < [$box xMax] && [lindex $corridor 2] > [$box xMin] &&
          [lindex $corridor 1] < [$box yMax] && [lindex $corridor 3] > [$box yMin]} {
        set over_macro 1
      }
    }
  }
  if {$over_macro} {
    lappend detours [format "%s: guides %.0f um for a half perimeter of %.0f um; no corridor, over a macro" \
      [plain [$net getName]] [expr {double($length) / [$block getDefUnits]}] \
      [expr {double($half_perimeter) / [$block getDefUnits]}]]
    continue
  }
  foreach layer $routing_layers {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set row $r1} {$row <= $r2} {incr row} {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect [lindex $grid_x $c1] [lindex $grid_y $row] \
          [lindex $grid_x [expr {$c2 + 1}]] [lindex $grid_y [expr {$row + 1}]]] 0
      }
    } else {
      for {set column $c1} {$column <= $c2} {incr column} {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect [lindex $grid_x $column] [lindex $grid_y $r1] \
          [lindex $grid_x [expr {$column + 1}]] [lindex $grid_y [expr {$r2 + 1}]]] 0
      }
    }
  }
  foreach x $xs y $ys {
    set column [gcell_index $grid_x $x]
    set row [gcell_index $grid_y $y]
    odb::dbGuide_create $net $below [lindex $routing_layers 0] [odb::new_Rect [lindex $grid_x $column] \
      [lindex $grid_y $row] [lindex $grid_x [expr {$column + 1}]] [lindex $grid_y [expr {$row + 1}]]] 0
  }
  lappend detours [format "%s: guides %.0f um for a half perimeter of %.0f um" [plain [$net getName]] \
    [expr {double($length) / [$block getDefUnits]}] [expr {double($half_perimeter) / [$block getDefUnits]}]]
}
set channel [open [file join $reports a1_detours.txt] w]
foreach line $detours {
  puts $channel $line
}
close $channel
puts "a1: [llength $detours] touched nets routed around the congestion given their pins' bounding boxes as well"
write_db $::env(A1_EDIT_DB)
