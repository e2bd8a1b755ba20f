source flow/libraries.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

set db [ord::get_db]
set block [ord::get_db_block]

# ABC BUFFERS
# The mapper's buffer trees are removed here, and the placed netlist is buffered again by repair_design. Spare
# buffers drive nothing and stay.
set mapper_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {[$output getNet] ne "NULL"} {
    lappend mapper_buffers [$inst getName]
  }
}
puts "mapper buffers: [llength $mapper_buffers]"
if {[llength $mapper_buffers] > 0} {
  remove_buffers {*}$mapper_buffers
}

# TIES
# Synthesis leaves one tie cell for each constant. Each is split here into ties that drive at most eight pins, the
# kit's fanout limit, and a port gets a tie of its own. The pins are grouped in netlist order, which keeps the bits
# of one register together, and flops without a reset take most of them. The area measured next is then the area
# that will be placed.
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  set groups [lmap bterm [$net getBTerms] {list $bterm}]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    lappend groups [lrange $pins $first [expr {$first + 7}]]
  }
  foreach group [lrange $groups 1 end] {
    set tie [odb::dbInst_create $block $master [$inst getName]_$tie_count]
    set tied [odb::dbNet_create $block [$net getName]_$tie_count]
    [$tie findITerm [[$output getMTerm] getName]] connect $tied
    foreach load $group {
      $load disconnect
      $load connect $tied
    }
    incr tie_count
  }
}
puts "tie cells added: $tie_count"

# SCAN REPLACEMENT
# Each functional flop is swapped for its scan twin under the same name, with the scan enable on SCE.
# Scan data pins are stitched by location after global placement.
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] ${name}.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr replaced
}
puts "scan replacement: $replaced flops"

# CHECK
# No flop may remain without its scan twin.
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name] || [string match sg13g2_dl* $master_name]} {
    puts "no scan twin: [$inst getName] ($master_name)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

# REPORT
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts $name
  dict set areas $name [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $::env(REPORTS_DIR)/scan_cells.txt w]
set total_count 0
set total_area 0.0
foreach name [lsort [dict keys $counts]] {
  set count [dict get $counts $name]
  set area [expr {$count * [dict get $areas $name]}]
  puts $report [format "%-36s %7d %12.1f" $name $count $area]
  if {![string match RM_IHPSG13_* $name]} {
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
}
puts $report [format "%-36s %7d %12.1f" "standard cells" $total_count $total_area]
close $report
puts [format "standard cells after scan replacement: %d, %.1f um2" $total_count $total_area]

write_db $::env(SCAN_DB)
