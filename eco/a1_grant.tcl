source flow/corners.tcl
source flow/parasitics.tcl
source flow/grant.tcl
read_db $::env(A1_FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_corner_parasitics $::env(A1_ROUTE_SPEF)

# GRANT PATHS OF A1
# From the queue heads as in A0, then from the A1 rank registers (refused heads and the rotation counter), which
# the A1 change adds on the same path into the issue registers.
set timing_file $::env(A1_REPORTS_DIR)/grant_timing.txt
file delete $timing_file
foreach {name pattern} [list heads $::env(GRANT_FROM) rank $::env(A1_GRANT_RANK)] {
  set ::env(GRANT_FROM) $pattern
  set channel [open $timing_file a]
  puts $channel "start points $pattern"
  close $channel
  report_grant $::env(A1_REPORTS_DIR)/grant_$name.txt $timing_file -scenes slow
}
puts [exec cat $timing_file]
