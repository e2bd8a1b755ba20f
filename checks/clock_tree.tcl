foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted as sign-off extracts it, a placed one estimated from placement.
source flow/parasitics.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join $::env(CHECK_DIR) $::env(CHECK_MODE).spef]
  extract_corners $spef
  read_spef [file rootname $spef]_$::env(CHECK_CORNER).spef
  puts "parasitics extracted"
} else {
  set_estimate_rc $::env(CHECK_CORNER)
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Every register clock pin and every macro clock pin behind the clk port, through buffers and clock gates.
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

set registers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm A_CLK]
    set kind macro
  } elseif {[string match sg13g2_sdf* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    set kind register
  } else {
    continue
  }
  if {[source_port $iterm] ne "clk"} {
    continue
  }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  if {$kind eq "macro"} {
    lappend macros [list $arrival [get_full_name $pin]]
  } else {
    lappend registers [list $arrival [get_full_name $pin]]
  }
}
if {[llength $registers] == 0 || [llength $macros] == 0} {
  puts "FAIL found [llength $registers] register and [llength $macros] macro sinks of clk"
  exit 1
}

# FIGURES
set all [lsort -real -index 0 [concat $registers $macros]]
set total 0.0
foreach entry $registers {
  set total [expr {$total + [lindex $entry 0]}]
}
set register_mean [expr {$total / [llength $registers]}]
set total 0.0
foreach entry $macros {
  set total [expr {$total + [lindex $entry 0]}]
}
set macro_mean [expr {$total / [llength $macros]}]
set earliest [lindex $all 0]
set latest [lindex $all end]
set macro_sorted [lsort -real -index 0 $macros]
puts [format "sinks %d registers %d macros" [llength $registers] [llength $macros]]
puts [format "insertion %.3f ns at %s" [lindex $latest 0] [lindex $latest 1]]
puts [format "earliest %.3f ns at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "skew %.3f ns" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
puts [format "register mean %.3f ns" $register_mean]
puts [format "macros %.3f to %.3f ns, %.3f to %.3f ns before the register mean" \
  [lindex $macro_sorted 0 0] [lindex $macro_sorted end 0] \
  [expr {$register_mean - [lindex $macro_sorted end 0]}] [expr {$register_mean - [lindex $macro_sorted 0 0]}]]
