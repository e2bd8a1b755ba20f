# CORNERS
# From the clock tree on, each stage repairs and reports the slow and the fast corner in one session. The modes
# are read one after the other, because the port delays' reference pins are lost in a session with two modes.
define_corners slow fast
foreach lib [concat [list $::env(STDCELL_SLOW_LIB)] $::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat [list $::env(STDCELL_FAST_LIB)] $::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

proc worst_slack_at {corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_corners {file title {access w}} {
  set timing [open $file $access]
  puts $timing $title
  foreach corner {slow fast} {
    puts $timing [format "%-5s setup WNS %7.3f ns hold WNS %7.3f ns" $corner \
      [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
  puts $timing [format "both  setup TNS %.3f ns hold TNS %.3f ns" \
    [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
  close $timing
  puts [exec cat $file]
}
