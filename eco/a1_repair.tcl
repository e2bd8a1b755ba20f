# A1 REPAIR
# The last violations that sign-off found on the routed A1, fixed on the routed database: each net in
# A1_REPAIR_NETS loses its wire and the detailed router routes it again with every other net in place (Metal4 held
# off the macros, as in the route step).
#   scan_out[0]_1063, the tie net of spare group g_spare_core[53]: the route step's detailed router left two of
#   its nine pins (u_nand2/B, u_nor2/A) without a via, and reported no marker; sign-off's routing check found
#   the open (run a1_lead_open). The same net had come out of the A0 route as loose paths (runs/closure_a0.rst).
#   Routed again alone, it reaches all nine pins (3 min, 0 markers).
#
# Environment: A1_ROUTE_DB (in), A1_REPAIRED_DB (out), A1_REPAIR_NETS, A1_REPORTS_DIR (a1_repair_drc.rpt out),
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER, DROUTE_END_ITER.
source flow/macro_blockage.tcl
read_db $::env(A1_ROUTE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set repaired 0
foreach name $::env(A1_REPAIR_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "a1_repair: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr repaired
}
if {$repaired > 0} {
  set blockages [hold_metal4_off_macros $block]
  set drc_report [file join $::env(A1_REPORTS_DIR) a1_repair_drc.rpt]
  file delete -force $drc_report
  detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -output_drc $drc_report -verbose 1
  release_blockages $blockages
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  if {$markers > 0} {
    error "a1_repair: $markers routing markers after routing $repaired nets again"
  }
}
puts "a1_repair: $repaired nets routed again, no routing marker"
write_db $::env(A1_REPAIRED_DB)
