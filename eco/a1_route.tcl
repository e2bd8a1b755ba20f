# A1 ROUTE
# The edited A1 database (eco/a1_eco.tcl) holds the routed A0 with the touched nets' wires taken off and a guide for
# every net: A0's for the nets that the edits left alone, the incremental global route's for the nets whose pins
# changed. The detailed router routes the touched nets in the whole block, as the A0 ECO stage does, and may move a
# neighbour where it must; Metal4 is held off the macro outlines while it routes, as in the A0 ECO stage. Then
# antenna rounds, each a global route of the changed nets around the block's routing and a detailed route: jumpers
# first, then loading with spare inputs (eco/a1_antenna.tcl). The step fails when a routing marker is left; a net
# left over the antenna limit goes on to sign-off's antenna check.
#
# Environment: A1_EDIT_DB (in), A1_TOUCHED (in), A1_ROUTE_DB (out), A1_ROUTE_GUIDES (a scratch guide file),
# A1_REPORTS_DIR (a1_drc.rpt, a1_antennas.txt, a1_antenna_loading.txt out), MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# MIN_CLOCK_ROUTING_LAYER, ROUTING_ADJUSTMENT, DROUTE_END_ITER, A1_ANTENNA_ROUNDS, A1_ANTENNA_LOAD_SHARE.
source eco/a1_common.tcl
source eco/a1_antenna.tcl
source flow/macro_blockage.tcl
read_db $::env(A1_EDIT_DB)
set block [ord::get_db_block]
set reports $::env(A1_REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set touched [dict create]
set channel [open $::env(A1_TOUCHED) r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    dict set touched [plain [string trim $line]] 1
  }
}
close $channel
file delete -force [file join $reports a1_antenna_loading.txt]

set drc_report [file join $reports a1_drc.rpt]
set antenna_report [file join $reports a1_antennas.txt]
proc route_detail {} {
  file delete -force $::drc_report
  detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -output_drc $::drc_report -verbose 1
}
proc marker_count {} {
  set count 0
  if {[file exists $::drc_report]} {
    set channel [open $::drc_report r]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

set macro_blockages [hold_metal4_off_macros $block]
route_detail
puts "a1_route: [dict size $touched] touched nets routed, [marker_count] routing markers"
check_antennas -report_file $antenna_report
# The first round changes layers only (jumpers on the global routes of the nets over the limit, no cell); the
# later ones load nets with spare inputs (eco/a1_antenna.tcl).
for {set round 0} {$round < $::env(A1_ANTENNA_ROUNDS) && [ant::antenna_violation_count] > 0} {incr round} {
  puts "a1_route: antenna round $round, [ant::antenna_violation_count] violations"
  # The global router reads the block's routing from the guides, as in the edits.
  $block writeGuides $::env(A1_ROUTE_GUIDES)
  read_guides $::env(A1_ROUTE_GUIDES)
  global_route -start_incremental
  if {$round == 0} {
    set changed [dict create]
    foreach name [dict keys [antenna_factors $antenna_report]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [db_name $name]]
      }
      dict set changed [$net getName] $net
    }
    repair_antennas -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
    set jumpered [dict create]
    dict for {name net} $changed {
      if {[$net hasJumpers]} {
        dict set jumpered $name $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    puts "a1_route: antenna round 0: jumpers on [dict size $jumpered] of [dict size $changed] nets"
    set changed $jumpered
  } else {
    set changed [load_antenna_nets $block $antenna_report $touched]
  }
  global_route -end_incremental -verbose -allow_congestion
  if {[dict size $changed] == 0} {
    puts "a1_route: antenna round $round changed no net"
    continue
  }
  dict for {name net} $changed {
    dict set touched [plain $name] 1
  }
  route_detail
  puts "a1_route: antenna round $round: [dict size $changed] nets routed again, [marker_count] routing markers"
  check_antennas -report_file $antenna_report
}
release_blockages $macro_blockages
set markers [marker_count]
set antennas [ant::antenna_violation_count]
puts "a1_route: $markers routing markers and $antennas antenna violations left"
if {$markers > 0} {
  write_db [file rootname $::env(A1_ROUTE_DB)]_failed.odb
  error "a1_route: $markers routing markers left, database in [file rootname $::env(A1_ROUTE_DB)]_failed.odb"
}
# A net still over the antenna limit goes on to sign-off, whose antenna check judges it; the report names it.
write_db $::env(A1_ROUTE_DB)
