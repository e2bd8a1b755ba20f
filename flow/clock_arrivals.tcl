# Clock arrival at the slow corner on every register and macro clock pin behind the clk port: the register mean,
# the spread of the registers about it and each macro's lead on it.
proc report_clock_arrivals {file title} {
  set registers {}
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [get_pins "[$inst getName]/A_CLK"]
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      set pin [get_pins "[$inst getName]/CLK"]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
        lappend registers $pin
      }
    }
  }
  set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set order [lsort -real -indices $arrivals]
  set earliest [get_full_name [lindex $registers [lindex $order 0]]]
  set latest [get_full_name [lindex $registers [lindex $order end]]]
  set leads [lmap pin $macros {expr {$mean - [get_property $pin arrival_max_rise]}}]
  set channel [open $file w]
  puts $channel $title
  puts $channel [format "registers %d: earliest %.3f ns, mean %.3f ns, latest %.3f ns" [llength $registers] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  puts $channel "earliest $earliest, latest $latest"
  puts $channel [format "macros %d: lead the register mean by %.3f to %.3f ns" [llength $macros] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  close $channel
  puts [exec cat $file]
}
