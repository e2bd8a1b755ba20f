run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_depth12,2026-12-25,a90b52b,place,0.720,0.000,,,,609049,first full RTL at DESC_QUEUE_DEPTH 12; 21692 cells at synthesis; core 1950.24 x 1391.04 um; utilization 54.01% at floorplan and 56.74% placed; grant path slack 5.06 ns
cts_first,2026-12-25,a90b52b,cts,0.589,0.000,0.028,,,,single builder tree; slow insertion 3.000 ns skew 1.209 ns macro lead 0.152-0.331 ns; 6680 hold buffers
cts_regions,2026-12-25,bbb6960,cts,0.132,0.000,0.033,,,840327,regional trees; slow insertion 3.031 ns skew 0.778 ns lead 0.167-0.358 ns; fast 1.608/0.501 ns
route_first,2026-12-25,a90b52b,route,,,,6803,,,global route failed after 100 rounds; overflow over the banks
route_fourth,2026-12-25,bbb6960,route,,,,7954,,,global route failed after 30 rounds; about 300 nets cross the bank rows
place_depth16,2026-12-25,bbb6960,place,0.156,0.000,,,,685889,DESC_QUEUE_DEPTH 16; 24374 cells at synthesis; core 1998.24 x 1428.84 um; 54.01% at floorplan; grant path slack 4.546 ns; early sign-off PARTIAL with lock sdc constrained exceptions passed
place_regions,2026-12-25,964a396,place,-0.077,-0.216,,89,,750042,placement groups in five rectangular regions; queue 0 in west column; reader north-west; scan/reset/tie trees and chains by region; 120 nets cross a bank row (was 374); overflow from a 10-round judge
cts_regions2,2026-12-25,964a396,cts,0.115,0.000,0.039,,,848413,region buffers at west column; slow insertion 2.575 ns skew 0.498 ns; fast 1.396/0.366 ns; macro lead 0.147-0.330 ns
route_regions_a,2026-12-25,964a396,route,,,,168,,,30 rounds with adjustments 0.4/0.3/0.15/0.1 on Metal2-5
route_regions_b,2026-12-25,964a396,route,-0.837,-16.204,-0.974,0,,,0.4/0.25/0.15/0.05 first global route closed; incremental route after repair_design stopped with GRT-0232 after 28 min
route_regions_c,2026-12-25,964a396,route,,,,1,,,full reroute after repair_design left 1 gcell after 50 rounds
route_regions_d,2026-12-25,964a396,route,-3.174,-216.4,,0,,,0.4/0.2/0.15/0.05 closed; setup repair stopped at the read bus into the reader (north-west); detailed route not started
place_wire400,2026-12-25,dbbf873+,place,0.275,0.000,,,,,read result register in the channel; repeaters every 400 um (6032 buffers in 1769 nets); setup margin 0.6 ns; grant path slack 5.931 ns
cts_leaves,2026-12-25,dbbf873+,cts,0.190,0.000,0.041,,,,clock gates as leaves (734 gates without a tree; 436 tree buffers); macro branch tap by trial; 4694 hold buffers without the delay cells
route_wire400,2026-12-25,dbbf873+,route,,,,9279,,,first global route failed after 50 rounds; overflow over banks B0 and B4 and the channel mouth
route_wire400_delay,2026-12-25,dbbf873+,route,,,,7978,,,delay cells allowed for hold (1201 hold cells at the tree for 1087 endpoints); spare groups gathered; first global route failed after 50 rounds
route_wire1500,2026-12-25,dbbf873+,route,-1.229,-26.220,-2.026,2,,,repeaters at 1500 um (3697 buffers); first global route closed; setup -1.229 ns from issue_bank to reader_row; route after repair_design left 2 gcells after 50 rounds
route_wire1500_b,2026-12-25,2824cf9,route,-0.934,-15.567,-1.248,0,,,committed flow; first global route closed in 1 min; detailed placement after repair_design failed on 181 repeaters standing over the banks (DPL-0036)
route_clamp,2026-12-25,2824cf9+,route,0.068,,-1.799,0,,,cells outside their region moved into it before legalization; setup repaired from -1.166 ns to +0.068 ns on global routes; hold repair stopped in the resizer's legalization of grouped cells (DPL-0036)
route_clock_m2,2026-12-25,2824cf9+,route,-1.166,-23.358,-2.347,0,,,groups dissolved for the route stage; clock nets on Metal2 to Metal5 took detours in the channel (0.37 pF on an 840 um net; 1.5 ns on one branch) and hold missed by up to 2.35 ns; stopped during setup repair
route_clock_m4,2026-12-25,2824cf9+,route,-0.665,-8.140,-1.172,7,,,clock nets on Metal4 and Metal5: first global route closed with setup -0.665 ns and hold -1.172 ns; the full route after repair_design left 7 gcells and put a read bus net on a 3 mm detour (0.63 pF; -5.019 ns); stopped
route_incremental,2026-12-25,2824cf9+,route,0.111,,-0.621,0,,,routing after repairs by legalization and incremental route: after repair_design setup -0.844 ns hold -0.621 ns; setup repaired to +0.111 ns; hold repair routed each cell's nets as it went and stopped after 40 minutes (GRT-0232)
route_global_spef,2026-12-25,2824cf9+,route_global,-0.073,-0.098,-0.142,0,,,hold repair on the global routes' parasitics read from a file (18 hold cells) and one incremental route; setup -0.073 ns and hold -0.142 ns on global routes; detailed routing started from this database
place_wire1500,2026-12-25,71a9e57,place,0.494,0.000,,,,749153,repeaters at 1500 um; spare groups gathered; cells outside a region moved into it before legalization; grant path slack 5.889 ns; 58.99% placed
cts_final,2026-12-25,71a9e57,cts,0.114,0.000,0.029,,,,734 gates as leaves; on the tree's estimates slow insertion 2.627 ns skew 0.642 ns macro lead 0.159-0.344 ns; fast 1.387/0.404 ns
route_detail,2026-12-25,71a9e57,route,-0.595,-6.756,-0.422,0,0,803458,detailed routing 57 min with 0 violations; 11 antenna nets after two repairs; extracted nominal: routed clock insertion 3.475 ns skew 1.701 ns macros 0.158-0.694 ns late; grant path slack 5.034 ns; 33135 cells without fill
eco_first,2026-12-25,71a9e57,eco,-0.595,-6.756,-0.429,,,,ECO on the routed database stopped in setup repair: EST-0104 with placement estimates under the extracted parasitics; RSZ-0074 (no global routes) without them
cts_gate_buffers,2026-12-25,521ba76+,cts,0.137,0.000,0.043,,,,trial: one sg13g2_buf_4 behind each of the 734 clock gates and clock repeaters every 300 um; on the tree's estimates slow insertion 3.388 ns and skew 0.872 ns (worse than cts_final); not routed and not kept
signoff_a0,2026-12-25,71a9e57,signoff,-1.015,,-0.325,0,0,803458,make signoff on the routed A0: SIGNOFF OPEN with 24 checks passed (drc 0 and lvs clean; ir 0.110%; power 45.8 mW); open antenna parasitics slack clocks electrical
eco_second,2026-12-25,d8cf500+,eco,0.104,,0.050,,,,ECO trial on a copy of the routed database: hold repaired with 416 cells and setup to +0.104 ns by sizing alone on extracted parasitics; detailed routing of the 3630 changed nets stopped at once on 27 non-orthogonal wires left by the incremental global route (DRT-1010)
eco_third,2026-12-25,a3ec778,eco,0.104,,0.050,,2732,,ECO trial with extraction in a session of its own: 417 cells added and 3619 nets routed again; detailed routing went from 24866 violations to 2732 after 7 passes in 60 minutes and was stopped as not converging in this session
correlation,2026-12-25,5830614,final,-1.015,-18.368,-0.325,,,,routed database of route_detail timed by the flow with sign-off's extraction (kit rules; 20 ohm cuts; C x1.12 slow and x0.88 fast) and the platform's Liberty: equal to sign-off's setup -1.015 and hold -0.325 ns; placement estimates at COUPLING_SCALE 1.2 read -0.947 ns
cts_trial,2026-12-25,5830614+,route_global,-1.362,-1.362,0.055,0,,,channel 120 um with the new clock tree (gate buffers; macro groups tapped near themselves; double rule on upper clock nets) and estimates at sign-off's scale; global routes: 92 nets with detours over 300 um; read_data[17] 0.505 pF on a 291 um net; clk 1.916-2.638 ns; macros lead 0.072-0.294 ns
channel150,2026-12-25,5830614+,route_global,0.098,0.000,0.055,0,,,channel 150 um: 20 detours; clk at global routes 1.907-2.296 ns (mean 2.122); macros lead 0.213-0.335 ns; placed WNS +0.450 ns; kept
channel170,2026-12-25,5830614+,route_global,0.033,0.000,0.046,0,,,channel 170 um: 11 detours; clk 1.864-2.366 ns; macros lead 0.193-0.428 ns; bands denser; not kept
route_a0,2026-12-25,f8f3978,route,0.255,0.000,0.018,0,24,,channel 150 um to detailed routing in 2 h 29 min; antenna rounds 78 -> 13 -> 3 -> 1 violations left 24 shorts; timing extracted as sign-off extracts before the ECO stage
route_a0_eco,2026-12-25,f8f3978,eco,-0.492,-3.964,-0.029,,10,808952,ECO stage: 47 cells (36 fanout buffers on diode loads; 11 hold) and 81 nets; 62 min; 10 routing violations and 2 antenna nets left; clk 1.514-2.021 ns with 108 clock nets open (double rule)
a1_route_a0,2026-12-25,54dfb74,eco,,,,,,,"A1 ECO on the routed A0 of route_a0: 123 spares chosen and 324 nets to route; openroad stopped on signal 11 in grt::GlobalRouter::updateDirtyRoutes at global_route -end_incremental, also with the clock rule removed and every cell unlocked"
route_next,2026-12-25,a0a00ee,route_global,-0.157,-0.293,0.054,0,,,flow without the clock double rule and without repair_design in the ECO stage: global routes after repair; clk 1.929-2.422 ns (mean 2.217); macros lead 0.205-0.307 ns; 7 detours over 300 um; not routed in detail in this session
a1_try_route_a0,2026-12-25,2f404c6,eco,,,,,,,A1 ECO on route_a0 with the emptied tie nets removed after -end_incremental instead of before: no signal 11; 123 spares and 327 nets; detailed routing ran 4 passes (14671 to 5357 violations) and then stopped with DRT-0206 on the 108 clock nets that route_a0 left open (the double rule)
route_next_detail,2026-12-26,2f404c6,route,,,,,16,,route stage from route_next's global routes: first detailed route 1 h 57 min (130 violations by pass 16; 4 after 30 passes); antenna rounds 53/9/2 nets in 20/5/6 min; left 2 antenna nets and 8 Metal4 shorts with bank 0's VSS! pins 0.6 um inside its pin edge; 2 h 36 min in all
route_next_eco1,2026-12-26,9567865,eco,0.414,0.000,0.042,,0,811600,ECO stage with Metal4 held off the macros: 24 hold buffers; 50 nets; detailed route 139 -> 0 in 6 passes; antennas 2 -> 0; 13 min; sign-off passed antenna/routing/lvs/drc/electrical/slack; parasitics open on tie net scan_out[0]_1063; clock skew 0.610 ns (own check)
route_next_eco2,2026-12-26,db1476e,eco,0.413,,0.042,,0,,ECO stage with clock balance (3 gate buffers to sg13g2_buf_8; a buf_16 round taken back) and the split tie net routed again: skew 0.581 ns; tie net still split; one antenna net left after a single round (ratio 269.8 on Metal3)
route_next_eco3,2026-12-26,cec116d,eco,0.413,0.000,0.042,,0,,ECO stage with antenna rounds repeated (2 -> 0) and the split tie net's tie cell moved one row: 0 routing and 0 antenna violations; 22 min; tie net still split by the extractor (same wires at the loads' joint); own checks all pass (skew 0.581 ns)
exp_m4_block,2026-12-26,9567865,route,,,,,413,,"experiment (not kept): route stage's first detailed route with Metal4 held off the macros, 4 threads, stopped at pass 11 with 413 violations; pass counts as route_next; violations at the channel's west mouth beside bank 0's north-west corner"
a1_try2_route_a0,2026-12-26,0e61096,eco,,,,,2,,scratch A1 ECO on route_a0 with its double-rule clock nets routed again: 5 repeaters on the AXI error net; 2 routing violations; one repeated piece at antenna ratio 420.9 on Metal4 (jumper-only repair inserted nothing); 13 other nets over the antenna limit
a1_route_next,2026-12-26,c3fca94,eco,,,,,275,,A1 ECO on route_next's final (6 threads): 123 spares and 5 repeaters; 336 nets; detailed route 15196 -> 275 violations in 14 passes over 2 h; the 15th pass ran 30 min on one thread at the west column and the run was stopped; no A1 database
final_wire_order1,2026-12-26,44d82aa,final,0.413,0.000,0.042,,,,final stage of route_next with every wire ordered as the extraction orders it: parasitics pass; sign-off's routing check read 7650 Metal2 1602 Metal3 537 Metal4 minimum-area markers (the ordering drops the router's patches); sign-off stopped at drc
signoff_route_next,2026-12-26,2346284,signoff,0.413,0.000,0.042,,0,811630,final stage of route_next with only the net left in parts (scan_out[0]_1063) written again as one tree: SIGNOFF PASS with 29 checks (30 min; runs/signoff_a0.rst)
a1_held_next,2026-12-26,050e8dd,eco,,,,,230,,A1 ECO on route_next's final with every untouched net held as special wires (the scripts of 050e8dd with A1_RELEASE_ROUNDS=0): 333 nets; 30 passes 4216 -> 230 markers in 34 min; 195 markers between a touched and a held net in the west column (x 100-300 y 400-600 um); 1 antenna net (AXI error net's third repeated piece; jumper repair inserted none)
a1_cleanup_try,2026-12-26,002b843,eco,,,,,22,,scratch: eco/a1_cleanup.tcl on a1_held_next's spliced database (not kept as a run of the flow): its 177 marker nets alone 3605 -> 43-55 -> 104 markers (stopped); with the 974 signal nets within 5 um of a marker 12179 -> 15-22 in 25 passes; a jumper round for 23 antenna violations went to 44 (stopped); the global route of the marker nets over the A0 wires overflows 44 gcells in the west column (x 165-275 y 430-570 um)
a1_release_next,2026-12-26,050e8dd,eco,,,,,138,,"A1 route with release passes (8 threads, 2 h): 722 -> 162 -> 218 markers over three passes (144 and 224 held nets released); antenna loading took the AXI error net's repeated piece (1.31 of its limit) and issue_data[67] (1.42) under the limit with 5 spare inputs; the three changed nets' round ended at 138 markers"
a1_cleanup_next,2026-12-26,002b843,eco,,,,,178,,"A1 cleanup stage on a1_release_next (8 threads): 356 markers naming 232 nets, 1358 nets within 5 um routed again; 16255 -> 27 (passes 6-12) -> 89 at pass 30; 50 antenna violations; stopped in the jumper round at 178 markers; no A1 database"
exp_reserve,2026-12-26,b28c321,route_global,0.067,0.000,0.057,0,,,experiment: route_global of route_next from its cts database with ROUTE_RESERVE Metal2 0.6 and Metal3 0.4 in x 160-255 y 430-700 um (west of bank 0): 0 overflow; capacity 1352712 -> 1347072; setup -0.157 -> +0.067 ns; hold +0.054 -> +0.057 ns; 17 nets with detours over 300 um (7 before); a first window into bank 0 wrapped capacity to 65535 in 17 gcells (GRT-0114)
a1_release_next_final,2026-12-26,002b843,final,0.589,0.000,0.042,,356,,A1 of a1_release_next with its markers left (no cleanup) through the final stage and the layer comparison against the signed-off A0: only Metal1 to Metal5 and Via1 to Via4 differ (PASS); setup +0.589 ns; hold +0.042 ns; grant path 5.259 ns; not a release pair
eco_check,2026-12-26,06eae51,eco,,,,,,,"ECO stage run again from route_next's route database with the Metal4 macro blockage moved into flow/macro_blockage.tcl (8 threads, 19 min): its database's DEF is identical to the signed-off ECO database's; same log lines (2 violation nets, tie cell moved one row, 24 cells added, 55 nets routed again, one antenna round)"
route_reserve,2026-12-26,fe7e3bf,route_global,0.067,0.000,0.057,0,,,flow with ROUTE_RESERVE from an empty build/ (make final in a clean clone; 8 threads): placement DEF identical to route_next's; global route database identical to exp_reserve's; 17 detours over 300 um
route_reserve_detail,2026-12-26,fe7e3bf,route,,,,,42,,route stage 4 h 12 min: first detailed route 1 h 45 min (12 violations); antenna rounds 57/7/3 nets in 66/41/32 min each running all 30 passes on shorts at bank 0's supply pins; left 42 shorts (bank 0's south-west corner and north edge) and 2 antenna nets
route_reserve_eco,2026-12-26,fe7e3bf,eco,0.339,0.000,-0.085,,9,,ECO stage of route_reserve (figures before the stage): 28 hold buffers; 10 violating and 57 changed nets routed again with Metal4 held off the macros; 409 -> 140 -> 73 -> 47 -> 28 -> 13 -> 9 violations in 16 passes over 64 min; stopped (no database)
exp_adj,2026-12-26,998d401,route_global,,,,1656,,,"experiment (not kept): route_global of route_reserve from its cts database with ROUTING_ADJUSTMENT Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 (the flow has 0.4/0.2/0.15/0.05): derated Metal3 capacity 359804 -> 226150 and Metal5 440575 -> 384738; 50 extra iterations left 1656 gcells of overflow (Metal3 640, Metal5 435, Metal4 416, Metal2 165); placement DEF identical to route_reserve's"
a1_resv,2026-12-26,998d401,a1_route,,,,,109,,"trial (not kept): A1 ECO on route_reserve's route database (before its ECO stage, with its 42 shorts and 2 antenna nets), 4 threads: 333 touched nets; held-net scratch route 2878 -> 344 markers in 8 passes; release passes left 83 and 109 markers (route_next's: 722, 162, 218); of the 109, about 80 at bank 0's south-west corner and north edge where the A0 route's shorts stand, 4 inside the reserve window; stopped by the A0 route's 2 antenna nets (a1_antenna.tcl refuses nets the ECO did not route)"
route_reserve_eco2,2026-12-26,998d401,eco,,,,,5,,"ECO stage of route_reserve run again from its kept route database (8 threads): passes 409 -> 140 -> 73 -> 47 -> 28 -> 13 -> 9 -> 6 -> 5, then 5 for the last 9 of 28 passes; the 5 shorts all at bank 0's south-west corner (x 264-269 um, y 210-221 um; one Metal2 wire on the bank's edge, four Metal4); its antenna round (2 nets) restarted the router at 810 violations; stopped after 1 h 45 min as not converging (no database)"
route_hold,2026-12-26,a39da3e,route,,,,,0,,"route stage with Metal4 held off the macros (clean clone, 8 threads; stages before it taken over from route_reserve by their hashes): 2 h 16 min (route_reserve 4 h 12 min); first detailed route to 0 violations in about 1 h 25 min; antenna rounds of 54, 11 and 1 nets each ending at 0 violations; no antenna net left"
route_hold_eco,2026-12-26,a39da3e,eco,0.271,0.000,0.048,,0,,"ECO stage on route_hold: 22 hold buffers, 45 nets, 48 -> 12 -> 15 -> 0 violations in 3.8 min; final: setup +0.271 ns, hold +0.048 ns (fast), grant path 5.445 ns; clock: insertion 2.536 ns, skew 0.556 ns, banks lead the register mean by 0.187-0.197 ns (own clock check fails: window 0.2-0.4 ns)"
route_hold_signoff,2026-12-26,a39da3e,signoff,0.271,,0.048,,,,"sign-off of route_hold's final stage (make -j2 -k signoff in the clean clone): SIGNOFF FAIL, 28 checks pass; electrical fails: 7 slew pins (worst u_reader.result_data[28] D 2.694 ns against 2.507) and 2 capacitance pins (g_queue[1] head register Q 408 fF against 300) on three long nets; own clock check fails on the macro lead"
a1_hold,2026-12-26,a39da3e,a1_route,,,,,60,,"A1 ECO on route_hold's final (clean clone, 8 threads): held-net scratch route 340 markers, release passes 52 and 60 (on route_next: 722, 162, 218); markers at bank 0's south-west corner (x 225-275 um, y 175-225 um), its north-west corner and the channel's mouths, 2 in the reserve window; antenna loading found no net over the limit; cleanup in the whole database 14785 -> 71 in 9 passes, then rose to 339; stopped (A0 superseded, not converging)"
exp_lead,2026-12-26,0a56b39,eco,,,,,,,"experiment (steps kept in commit 0a56b39): ECO stage variants on route_hold's route database in a copy of the repository (8 threads): delay buffers or group buffers sized up made the banks later (bank_36 0.191 -> 0.169 ns), not kept; a pair's only delay buffer out would give 0.19 ns and skew 0.67 ns; bank_9's 0.100 ns delay buffer out and the channel tap to sg13g2_buf_16 (+0.084 ns) gave leads 0.253-0.281 ns, skew 0.490 ns, own clock check passing (routed 16 -> 22 -> 0); removing a buffer under the incremental global router stopped it (GRT-0703)"
route_lead,2026-12-26,0a56b39,eco,0.274,0.000,0.050,,0,,"ECO and final stages of commit 0a56b39 on route_hold's route database (copy of the repository, 8 threads; the clean clone took them over by their hashes): lead step and electrical sizing at 10% (5 registers up, 2 nand3 outputs buffered), 27 cells added, 1 delay buffer removed, 84 nets; 409 -> 0 violations in 1 h 23 min with two antenna rounds; clock insertion 2.445 ns, macros lead 0.252-0.283 ns"
eco_margin0,2026-12-26,0a56b39,eco,,,,,46,,"ECO stage of commit 0a56b39 with ELECTRICAL_MARGIN_PCT=0 in the clean clone (3 changes): 182 -> 52 -> 62 -> 46, stopped once route_lead finished"
route_lead_signoff,2026-12-26,0a56b39,signoff,0.274,,0.050,,0,,"make signoff-a0 in a clean clone of 0a56b39 on route_lead: own checks all pass; SIGNOFF PASS, 29 checks (frozen, rebuilt, levels, faults, record not applicable); 45.10 mW, 812,300 um2 of cells, 3.34 m of wire; 27 min"
a1_lead_scratch,2026-12-26,b035ac8,a1_route,,,,,119,,"A1 ECO of commit b035ac8 on route_lead's final (clean clone, 6 threads): held-net scratch route 432 markers, first release pass 119; stopped in the second release pass"
exp_a1_guides,2026-12-26,b035ac8,a1_route,,,,,73,,"experiment (not kept): cleanup of a1_hold's A1 database with a guide for every net (A0's for untouched nets, made from wires for the others, corridors of 2 gcells round the 73 marker nets and of 1 round 876 nets within 5 um), 4 threads: 3175 -> 333 -> ... -> 102 -> 101 -> 73 in twelve passes; stopped"
exp_a1_grt,2026-12-26,b035ac8,a1_route,-4.573,,-0.051,270,0,,"experiment: the global router loads the routed A0's guides from a file (read_guides) before the A1 edits' incremental global route (without them it saw demand 0); 246 nets rerouted, overflow 270 beside the arbiter's spare groups (190 without dead-load ties); detailed route of the whole block with Metal4 held off the macros 3082 -> 313 -> 290 -> 93 -> 18 -> 0 in 5 passes (10.6 min, 4 threads), without ties 2279 -> 0 in 6 passes; extracted setup -4.573 ns (-1.343 without ties), hold -0.051 ns"
a1_lead_grt,2026-12-26,acda9f0,a1_final,-4.077,,-0.051,270,0,,"A1 ECO with the global router over the A0 routing, before the DETOURS and HOLD DELAY steps of commit acda9f0 and with dead-load ties, on route_lead's final (clean clone, make signoff-a1, 6 threads): route 0 markers in 5 passes, antenna loading 4 nets then 1 (filing_active 18 + 17 spare inputs), 0 markers and 0 antenna nets in about 20 min; layer comparison PASS; setup -4.077 ns (queue head bank bits routed 4.5-5.4 mm for 0.36 mm), hold -0.051 ns (axi_rresp[1] to the AXI error flop), grant slack -0.165 ns; sign-off stopped before it ran"
exp_a1_detour,2026-12-27,acda9f0,a1_route,-0.637,,0.050,190,0,,"experiment: nets routed far round the congestion also guided over their pins' bounding box, AXI response bits' patch loads behind two spare buffers each, no dead-load ties (6 threads): 112 boxes in place of guides 1676 -> 8 in 10 passes (stopped); 24 (3x + 20 gcells) 1775 -> 0 in 7 passes, setup -0.637 ns (u_xbar.granted[1] 781 um for 334), hold +0.050 ns; 33 (2x, ties out) 1744 -> 37 in 6 passes (stopped); 33 with guides kept 1709 -> 6 in 5 (stopped)"
a0_make,2026-12-27,b035ac8,signoff,0.274,,0.050,0,0,,"make -j2 -k signoff from an empty build/ in a clean clone of b035ac8 (8 threads, 4 h 47 min with other runs on the machine): route stage 2 h 17 min, ECO 1 h 45 min; databases through the route stage byte for byte those of route_lead, final DEF the same; own checks all pass; SIGNOFF PASS mbr, 29 checks; runs/signoff.csv unchanged; its A1 half (scratch-route flow of b035ac8) stopped, make status 2"
a1_lead_patch,2026-12-27,before acda9f0,signoff,-0.005,,0.050,190,0,,"A1 with scripts not committed (before acda9f0): edits with boxes for nets over 3x (2x where a patch cell drives) and unlimited antenna loading (clean clone of route_lead, 6 threads): route clean in 7 passes, antenna loading 5 nets (net3721, not touched, 39 inputs; filing_active 16; axi_rresp[1] 3); setup -0.005 ns, hold +0.050 ns; sign-off stopped before drc: FAIL electrical (fanout 47 and 20 over 8; gates on axi_rresp[1] with no buffer) and slack; lvs, equiv, frozen, crossings, clocks, ir pass"
a1_lead_gate,2026-12-27,before acda9f0,a1_final,0.538,,0.050,190,0,,"as a1_lead_patch with boxes for gate-driven nets over 1.4x + 10 gcells (45 nets): route clean in 6 passes, antenna loading 4 nets (14 inputs; g_head_gate[0].bits[0] to 11 loads, axi_rresp[1] 3 gates); setup +0.538 ns, hold +0.050 ns, grant slack 4.488 ns; sign-off stopped after frozen (antenna, equiv pass)"
a1_lead_jumpers,2026-12-27,acda9f0,signoff,0.538,,0.050,190,0,,"commit acda9f0 (jumper round, loading held to the fanout limit and off ports' nets): route as a1_lead_gate; jumper-only repair inserted nothing; loading 3 nets; axi_rresp[1] left at 1.90 of the antenna limit (its second delay buffer in a core group); sign-off FAIL antenna"
a1_lead_open,2026-12-27,6e367d7,signoff,0.544,,0.050,190,0,,"commit 6e367d7 on route_lead's A0 (clean clone, 6 threads): 252 touched nets, 45 with boxes; route clean in 9 passes (16 min); antenna loading 2 nets, 4 inputs, none left; setup +0.544 ns, hold +0.050 ns, grant slack 4.565 ns; layer comparison PASS; sign-off stopped after macros: FAIL routing, scan_out[0]_1063 open (u_nand2/B and u_nor2/A without a via); every other check that ran passed"
a1_lead,2026-12-27,eaf8dcd,signoff,0.544,,0.050,190,0,,"commit eaf8dcd on route_lead's A0 = a0_make's (clean clone, make signoff-a1, 8 threads, 37 min): a1_lead_open's route plus the repair step (scan_out[0]_1063 routed again, 170 s, no marker); layer comparison PASS (Metal1-Metal5 and Via1-Via4 differ); SIGNOFF PASS mbr-a1, 30 checks; 45.13 mW, 3.36 m of wire"
rel_probe,2026-12-27,deb3b1a,signoff,0.274,,0.050,,0,,"signoff run --release for mbr and mbr_a1 on the build of a1_lead's clean clone (A0 of a0_make / route_lead, A1 of a1_lead) checked out at commit deb3b1a, 3 cores each: SIGNOFF PASS mbr, 30 checks (record 16 of 16 items); SIGNOFF PASS mbr-a1, 31 checks (record 17 of 17 items); the release bars were tried before the release build, not on it"
release_1_0,2026-12-27,deb3b1a,signoff,0.274,,0.050,0,0,,"make -j2 -k signoff NUM_THREADS=8 from an empty build/ in a clean clone of commit deb3b1a, 03:36 to 10:15 UTC (6 h 39 min): route stage 3 h 17 min, ECO stage 2 h 8 min (threads 36-43% slower than in a0_make); A0 and A1 final DEF and netlist identical to a0_make's and a1_lead's (earlier databases differ only in five cells' pin access pattern numbers); every own check PASS; layer comparison PASS; SIGNOFF PASS mbr (29) and mbr-a1 (30), --record left runs/signoff.csv unchanged; signoff run --release on the same build: PASS mbr (30 checks) and mbr-a1 (31 checks); A1 setup +0.544 ns, hold +0.050 ns; release 1.0"
rel_repeat,2026-12-27,16c5ca7,route_global,0.067,0.000,0.057,0,,,"make -j2 -k signoff NUM_THREADS=8 from an empty build/ in a clean clone of 16c5ca7 (stage inputs those of deb3b1a), started 17:46 UTC on a shared machine; make terminated at 18:13 UTC three minutes into the route stage (global route 805 s, release_1_0 401 s); synthesis 24484 and 24487 cells, utilization 54.07% at floorplan and 60.54% placed, placement WNS +0.450 ns, grant path 5.252 ns; global route equal to route_reserve (no overflow, setup +0.067 ns, hold +0.057 ns, 17 detours over 300 um); spares 2.11% after scan replacement and 1.89% of the placed cell area; no routed database, no own checks, no sign-off"
b0_before,2026-12-27,16c5ca7,cts,,,,,,,"B0 flow on A1's RTL with no B0 patch (build/mbr_b0, 6 threads; uncommitted b0/b0.mk): clock tree check PASS, slow insertion 2.278 ns, skew 0.497 ns; power estimate 43.29 mW at the clock tree (flow/power_estimate.py), 45.3 mW at A0's scale of 1.046"
b0p,2026-12-27,16c5ca7,route_global,0.067,,0.050,0,,,"first B0 patches (payload gates including the fetch scheduler's, clock-gated queue input register; uncommitted): 24017 cells at synthesis, utilization 54.13%, placement WNS +0.341 ns, grant path 5.809 ns; clock tree check FAIL (insertion 2.770 ns, skew 1.073 ns: fetch request, AR, skid and fill_data registers on leaf nets up to 1073 um); power estimate 32.22 mW at the clock tree (33.7 mW scaled); global route without overflow, setup +0.067 ns, hold +0.050 ns, 19 detours over 300 um"
b0q,2026-12-27,16c5ca7,cts,,,,,,,"b0p without the fetch scheduler's gates (uncommitted): 24505 cells at synthesis, utilization 54.42%; clock tree check FAIL (insertion 2.669 ns at the availability unit's gated tagged entry, 791 um leaf net; skew 0.935 ns); power estimate 33.30 mW at the clock tree (34.8 mW scaled)"
b0r,2026-12-27,79edd44,route_global,-0.247,-1.470,0.045,0,,,"B0 RTL of commit 79edd44 (queue input on a load enable, tagged entry in A1's form), 6 threads: 24916 cells at synthesis, utilization 54.70%, placement WNS +0.531 ns, grant path 5.373 ns; clock tree +0.356/+0.046 ns, check PASS (slow insertion 2.302 ns, skew 0.548 ns, macro lead 0.247-0.339 ns; fast 0.981 ns, 0.224 ns); power estimate 34.163 mW at the clock tree (35.73 mW scaled; A0 43.119 mW on rel_repeat2's tree); global route no overflow, 40 detours over 300 um, setup -0.247 ns on 8 enables of u_out.g_entry[1] from recon_ready after the last hold repair; spares 2.41% after scan replacement, 2.15% placed, 2.05% at global route"
b0r_function,2026-12-27,79edd44,function,,,,,,,"signoff run signoff/mbr_b0.toml --only lock,design,bench,coverage,mutants -j 6: bench 12 of 12 runs (mb_cycles 24, grant_wait_max 4), lines 613/613, branches 248/248, mutants 30/30 and 20/20 (three of them in B0's new gating, all caught)"
ci1,2026-12-27,c267f0f,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME, at nice 10 beside two routes (14 threads): 12 passed, 1 failed (b0-check-floorplan: B0's 54.70% judged by A0's plan of 54% within 0.25), 3134 s; lockstep 12 of 12 runs, no mismatch"
ci2,2026-12-27,8444f29,ci,,,,,,,"bash .ci/run (two lanes) on a clean clone with an empty HOME, at nice 10 beside two routes: 12 passed, 1 failed (b0-check-floorplan ran without design_b0.json), 1197 s"
ci3,2026-12-27,d20bec1,ci,,,,,,,"bash .ci/run (two lanes) on a clean clone with an empty HOME, at nice 10 beside two routes: 13 passed, 0 failed, 1103 s; lockstep 12 of 12 runs, no mismatch (175 s)"
b0_lockstep_break,2026-12-28,d20bec1,lockstep,,,,,,,"make b0-lockstep-break: with u_fetch.g_tag[0].g_gate[0] held shut in B0, 12 of 12 runs mismatch (recon_mb_addr, e.g. A1 8 B0 0 at 11595 ns in test=cases): LOCKSTEP BREAK CAUGHT, 202 s"
b0r_route_power,2026-12-28,d20bec1,route,,,,,0,,"signoff run --only power on a copy of b0r's route stage database (scratch copy of signoff/mbr_b0.toml naming it): PASS, power_mw 34.143 (internal 27.996, switching 6.133, leakage 0.015; clock 9.725, sequential 7.582, combinational 2.122, macro 14.714); 100% of 128535 pins annotated; route stage 7578 s, no router or antenna violation at its end; own clock check on it FAIL (slow insertion 2.650 ns, skew 0.749 ns, macro lead 0.195-0.333 ns)"
b0r_signoff,2026-12-28,d20bec1,signoff,0.322,,0.026,,0,820060,"b0r to final (ECO stage 1442 s, final 128 s) and signoff run signoff/mbr_b0.toml -j 6 without --record: SIGNOFF FAIL, 27 passed; failed clocks (issue_data[71] clock pin 150.87 ps against 150 ps at typical), electrical (issue_row[23] Q 321.5 fF against 300 fF at slow), record (no row); power_mw 34.153, goals 5 of 5, IR 0.729 mV VDD and 0.595 mV VSS, drc 3883 s clean, lvs clean, gatesim 24 of 24; own checks: clock tree FAIL (insertion 2.687 ns, skew 0.782 ns, macro lead 0.186-0.327 ns; fast 1.145 and 0.279 ns), TopMetal2, spares (2.05% of 817948 um2), scan shift, floorplan and four-state PASS"
b0s,2026-12-28,6b23b3a,route_global,-0.089,-0.494,0.047,0,,,"B0 RTL of commit 6b23b3a (index map gates dropped) in a clean clone of d20bec1 with the patch, 6 threads, beside other runs: 24879 cells at synthesis, utilization 54.63%, placement WNS +0.362 ns, grant path 6.144 ns; clock tree +0.168/+0.047 ns, check PASS (slow insertion 2.279 ns, skew 0.493 ns, macro lead 0.311-0.339 ns; fast 0.984 and 0.227 ns); power estimate 37.029 mW at the clock tree; global route 929 s, no overflow, 12 detours over 300 um; spares 2.42% after scan replacement, 2.06% at global route"
b0s_function,2026-12-28,6b23b3a,function,,,,,,,"make b0-function in the b0s clone: bench 16 of 16 items, coverage 4 of 4, mutants 30 of 30 and 19 of 20 (control survivor: u_avail.g_column[109].g_inner.tap stuck at 0, A1 logic; no bench run uses a 110-macroblock width)"
rel_repeat2,2026-12-27,133acab,route,0.067,0.000,0.057,0,0,,"make -j2 -k signoff NUM_THREADS=8 from an empty build/ in a clean clone of 133acab (stage inputs those of deb3b1a), 21:51 UTC, beside B0's runs: every figure through global route equal to rel_repeat's (placement +0.450 ns, grant 5.252 ns, 17 detours, setup +0.067 ns, hold +0.057 ns); clock tree check on cts.odb PASS (2.241 ns, 0.462 ns, lead 0.254-0.310 ns); route stage 16388 s, no router or antenna violation; make terminated at 02:47 UTC 20 s into the ECO stage, which could not end within the session with A0's sign-off and the A1 ECO after it"
a0_route_power,2026-12-28,133acab,route,,,,,,,"signoff run --only power on a copy of rel_repeat2's A0 route stage database (scratch copy of signoff/mbr.toml naming it): PASS, power_mw 45.09 (internal 37.042, switching 8.033, leakage 0.015; clock 10.776, sequential 16.197, combinational 3.395, macro 14.722); 100% of 126987 pins annotated"
ci4,2026-12-28,545e7bf,ci,,,,,,,"bash .ci/run (two lanes) on a clean clone with an empty HOME, at nice 10 beside the b0s route: 13 passed, 0 failed, 1234 s; lockstep on the current B0 RTL 12 of 12 runs, no mismatch (229 s)"
ci5,2026-12-28,149dc69,ci,,,,,,,"bash .ci/run (two lanes) on a clean clone with an empty HOME, at nice 10 beside the b0s route: 13 passed, 0 failed, 1165 s; lockstep 12 of 12 runs, no mismatch (237 s)"
b0s_route,2026-12-28,6b23b3a,route,,,,,,,"b0s route stage in its clean clone, 6 threads, beside other runs: first detailed route clean after 21 iterations (32 to 143 violations at iterations 13 to 18), antenna rounds 54, 2 and 1 violations; make terminated at 05:06 UTC after 3 h 44 min, in the third antenna round, at the session's end; no routed database"
rel_repeat2_signoff,2026-12-28,133acab,signoff,,,,,0,,"rel_repeat2 continued in the same clean clone and build/ after the session stop (make -j2 -k signoff NUM_THREADS=8, pinned to 8 cores, from its ECO stage at 05:33 UTC): SIGNOFF PASS mbr (28 passed) and mbr-a1 (29 passed), every A0 own check PASS (clock tree 2.445 ns, 0.493 ns, lead 0.252-0.283 ns; fast 1.125/0.265 ns, mean 0.997 ns; spares 2.11% after scan replacement, 1.79% of the final 810470.7 um2); A0 power 45.100 mW, A1 45.134 mW; IR A0 0.05475%/0.047333% (0.657/0.568 mV), A1 0.05475%/0.047583%; excerpts runs/rel_repeat2_signoff_a0.txt and _a1.txt"
b0s_signoff,2026-12-28,98ece43,signoff,0.411,,,,0,,"b0s continued in its clean clone from global route (make signoff-b0, 6 threads, pinned): route stage 16730 s, then ECO, final, views; signoff --record: SIGNOFF FAIL, 26 passed; clocks, electrical and record failed only on stale pending rows of b0r (every item of theirs passed); power 37.241 mW (goal 40.6); IR 0.048%/0.042%; own clock tree check FAIL skew 0.783 ns (lead 0.201-0.389 ns, insertion 2.671 ns); spares 2.06% of the final cell area; scan shift, floorplan, TopMetal2, four-state PASS; excerpt runs/b0s_signoff.txt"
r26,2026-12-28,7d1fdbd,final,-0.058,,0.015,0,0,,"A0 with the first form of the reset mend in a clean clone, 8 threads, ROUTE_LEAST_SLACK_NS -0.3: 24337 cells; global route -0.228 ns, 28 nets over 300 um round; route stage 2219 s, no violation; ECO 481 s; own clock tree check FAIL skew 0.876 ns (channel registers mean 2.81 ns against the south's 2.19 ns; leaf clock nets on Metal2 and Metal3); sign-off crossings failed on the seen core reset's second flop (reason list mended in ee20c3a), other checks that ran passed; not kept as A0"
r30a,2026-12-29,83fb367,route_global,-4.151,-162.618,0.053,0,,,"A0 of the current RTL, first global route before the Liberty views (every clock net on Metal4 and Metal5), Metal4 adjustment 0.15: 23 nets over 300 um round, worst 1713 um through the channel's west mouth beside the A1 reserve; stopped by the slack gate"
r30_reserve,2026-12-29,83fb367,route_global,-0.015,,0.051,0,,,"as r30a with ROUTE_RESERVE Metal2 0.5 and Metal3 0.3 (4 threads, experiment): 5 nets over 300 um round; not taken, since the reserve is the A1 ECO's room"
r30_m4,2026-12-29,83fb367,route_global,-0.083,,0.047,0,,,"as r30a with Metal4 adjustment 0.05 (4 threads, experiment): 1 net over 300 um round; the same figures as run r30's global route on 8 threads"
r30,2026-12-29,9e044c6,final,0.169,0.000,0.050,0,0,811759,"A0 in build/, 8 threads (make final): 24513 cells, 54.29% at floorplan, 60.64% placed; global route 385 s, -0.083 ns, clock guides Metal4 181456 um and Metal5 161222 um; route stage 3214 s, antenna rounds 76, 11, 2; ECO 702 s, 68 cells, 191 nets; own clock tree check PASS insertion 2.446 ns skew 0.572 ns lead 0.237-0.330 ns (fast 1.062/0.235 ns); grant path 5.420 ns"
r30_b0,2026-12-29,9e044c6,final,0.273,0.000,0.049,0,0,817826,"B0 in build/mbr_b0, 6 threads beside A0 (make b0-final): 24508 cells, 54.87% at floorplan; global route 478 s, -0.026 ns, 4 nets over 300 um round; route stage 6051 s, antenna rounds 54, 7, 3; ECO 666 s, 62 cells, 143 nets; own clock tree check FAIL skew 0.625 ns (insertion 2.593 ns, lead 0.240-0.297 ns)"
r30_signoff_a0,2026-12-29,fdfb8bc,signoff,0.169,,0.052,,0,813350,"make signoff-a0 SIGNOFF_JOBS=4 on run r30's A0: every own check PASS (clock tree 2.446/0.572 ns, fast 1.062/0.235 ns; spares 2.10% after scan replacement, 1.79% of the final 811758.9 um2; scan shift 53 s; SKIP wait states; reset crossings 196); SIGNOFF PASS mbr, 29 passed; power 45.584 mW; IR 0.748 mV (0.062%); mutants one survivor (apb_psel in skip_accepted's hold term); excerpt runs/r30_signoff_a0.txt"
r30_signoff_b0,2026-12-29,fdfb8bc,signoff,0.319,,0.049,,0,,"make signoff-b0 SIGNOFF_JOBS=4 on run r30's B0 (its ECO and final stages ran again in this target): own clock tree check FAIL skew 0.625 ns, other own checks PASS; SIGNOFF FAIL mbr-b0, 28 passed, clocks failed on 8 clock pins at 163.33 ps (typical, limit 150 ps); power 37.279 mW; IR 0.668 mV (0.056%); excerpt runs/r30_signoff_b0.txt"
ci31,2026-12-29,2055c24,ci,,,,,,,"bash .ci/run (two lanes) on a clean clone with an empty HOME, at nice 10 beside the A1 ECO route and B0's sign-off: 19 passed, 0 failed, about 11 min (08:32 to 08:43 UTC); includes the SKIP wait-state test on A0, A1 and B0"
r31_b0,2026-12-29,8fb165b,final,0.261,0.000,0.049,0,0,,"B0 of run r30 carried on from the ECO stage (6 threads): clock slew step sized 2 queue head gate buffers (262 and 212 ps slow) to sg13g2_buf_8; clock balance round 0 sized 8 channel leaves to sg13g2_buf_16 (skew 0.616 -> 0.583 ns at the ECO), round 1 taken back; antenna diode rounds 5, 1, 2 nets, jumper round inserted no jumper, 2 nets left (issue_row[26], net2200); own clock tree check PASS insertion 2.565 ns skew 0.597 ns lead 0.247-0.296 ns (fast 1.152/0.277 ns)"
r31_a1,2026-12-29,8fb165b,final,0.163,0.000,0.051,63,0,,"A1 ECO on run r30's A0 (8 threads): 223 nets touched, 251 routed, 10 spare flops renamed; 66 detours, 2 without a corridor (overlapping a macro); first detailed route 0 markers; antenna rounds 3, 2, 1: axi_error left at 210 against 200; layer comparison PASS; overflow is the incremental global route's (routed with -allow_congestion)"
r31_signoff_a1,2026-12-29,8fb165b,signoff,0.163,,0.051,,0,813354,"make signoff-a1 SIGNOFF_JOBS=4: own checks clock tree PASS (2.452/0.576 ns, fast 1.065/0.238 ns), scan shift PASS (16 chains, renamed spares), xcheck, SKIP wait states, reset crossings 207, TopMetal2 PASS; spares FAIL 1.86% (1.58% of the final area); SIGNOFF FAIL mbr-a1, 28 passed, antenna (axi_error 210.47) and electrical (11 slew pins, worst 2.946 ns on a tie net) failed; power 45.647 mW; IR 0.064%/0.050%; excerpt runs/r31_signoff_a1.txt"
ci32,2026-12-29,8fb165b,ci,,,,,,,"bash .ci/run (two lanes) on a clean clone with an empty HOME, at nice 10 beside A1's and B0's sign-off: 19 passed, 0 failed, 19:11 to 19:25 UTC"
r31_signoff_b0,2026-12-29,8fb165b,signoff,0.323,,0.049,,0,820186,"make signoff-b0 SIGNOFF_JOBS=4 on run r31_b0's final database: every own check PASS (clock tree 2.565/0.597 ns, fast 1.152/0.277 ns; spares 2.41% after scan replacement, 2.05% of the final 818018.6 um2; scan shift 57 s; floorplan 54.87%; xcheck; SKIP wait states; reset crossings 228; TopMetal2); SIGNOFF FAIL mbr-b0, 28 passed, antenna failed (issue_row[26] 491.02, net2200 227.91); clocks and electrical PASS; power 37.346 mW; IR 0.056%/0.044%; excerpt runs/r31_signoff_b0.txt"
