# A1 CLEANUP
# The scratch routes (eco/a1_route.sh) can end with markers left where the touched nets squeeze between held ones
# in the west column. Here the whole A1 database is loaded, as in the A0 ECO stage, and only the signal nets that
# those markers name lose their wires and route again, now free to move around every other net of the block
# (each other net keeps its wires, and the router may move it only where it must). Clock and supply nets keep
# theirs. Metal4 is held off the macro outlines while routing, as in the A0 ECO stage. Then jumper-only antenna
# repair, since a metal-only change cannot add diodes.
#
# Environment: A1_ROUTE_DB (in), A1_CLEAN_DB (out), A1_CLEANUP_NETS (in), A1_CLEANUP_HALO_UM,
# A1_REPORTS_DIR (the scratch routes' marker reports
# a1_drc_round*.rpt in, a1_cleanup_drc.rpt and a1_cleanup_antennas.txt out), MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER, ROUTING_ADJUSTMENT, DROUTE_END_ITER, ANTENNA_MARGIN_PCT,
# A1_ANTENNA_ROUNDS.
read_db $::env(A1_ROUTE_DB)
set block [ord::get_db_block]
set reports $::env(A1_REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set nets [dict create]
set markers 0
set files [lsort [glob -nocomplain [file join $reports a1_drc_round*.rpt]]]
if {[llength $files] == 0} {
  error "a1_cleanup: no marker report of the scratch routes in $reports"
}
foreach path $files {
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set nets $name $net
      }
    }
  }
  close $channel
}
# And the signal nets near the markers (eco/a1_window.py), which must make room
set named [dict size $nets]
set channel [open $::env(A1_CLEANUP_NETS) r]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    dict set nets $name $net
  }
}
close $channel
puts "a1_cleanup: $markers markers in [llength $files] reports naming $named signal nets, [dict size $nets] signal\
  nets to route again with those within $::env(A1_CLEANUP_HALO_UM) um"
if {$markers == 0} {
  write_db $::env(A1_CLEAN_DB)
  exit 0
}

source flow/macro_blockage.tcl
set macro_blockages [hold_metal4_off_macros $block]
# The nets lose their wires first: a database read from DEF holds no route guides, the detailed router needs one
# for every net that it routes, and the global router gives them. It routes every net, the routed ones on top of
# their own wires, so it reads congestion that is not there (GRT-0116 without -allow_congestion).
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -allow_congestion -congestion_report_file [file join $reports a1_cleanup_congestion.rpt]
set drc_report [file join $reports a1_cleanup_drc.rpt]
detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -output_drc $drc_report -verbose 1

set antenna_report [file join $reports a1_cleanup_antennas.txt]
check_antennas -report_file $antenna_report
for {set round 0} {$round < $::env(A1_ANTENNA_ROUNDS) && [ant::antenna_violation_count] > 0} {incr round} {
  puts "a1_cleanup: antenna round $round, [ant::antenna_violation_count] violations"
  repair_antennas -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
  detailed_route -droute_end_iter $::env(DROUTE_END_ITER) -output_drc $drc_report -verbose 1
  check_antennas -report_file $antenna_report
}
release_blockages $macro_blockages
set left 0
if {[file exists $drc_report]} {
  set channel [open $drc_report r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr left
    }
  }
  close $channel
}
puts "a1_cleanup: $left routing violations and [ant::antenna_violation_count] antenna violations left"
write_db $::env(A1_CLEAN_DB)
