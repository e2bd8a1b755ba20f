# Grant path: queue head registers, through the arbiter, into the issue registers. The A1 stepping's arbiter change
# lies on it, and the plan keeps 2.0 ns of slack for that change.
proc pins_of {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm $pin] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/$pin"]
    }
  }
  return $pins
}

proc report_grant {paths_file timing_file args} {
  set heads [pins_of $::env(GRANT_FROM) CLK]
  set issues [pins_of $::env(GRANT_TO) D]
  report_checks -path_delay max -from $heads -to $issues -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 {*}$args > $paths_file
  set grant [lindex [find_timing_paths -path_delay max -from $heads -to $issues {*}$args] 0]
  set timing [open $timing_file a]
  puts $timing [format "grant path slack %.3f ns ([llength $heads] heads, [llength $issues] issue bits)" [get_property $grant slack]]
  close $timing
}
