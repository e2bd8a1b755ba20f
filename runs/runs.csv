run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_depth12,2026-12-25,a90b52b,place,0.720,0.000,,,,609049,first full RTL at DESC_QUEUE_DEPTH 12; 21692 cells at synthesis; core 1950.24 x 1391.04 um; utilization 54.01% at floorplan and 56.74% placed; grant path slack 5.06 ns
cts_first,2026-12-25,a90b52b,cts,0.589,0.000,0.028,,,,single builder tree; slow insertion 3.000 ns skew 1.209 ns macro lead 0.152-0.331 ns; 6680 hold buffers
cts_regions,2026-12-25,bbb6960,cts,0.132,0.000,0.033,,,840327,regional trees; slow insertion 3.031 ns skew 0.778 ns lead 0.167-0.358 ns; fast 1.608/0.501 ns
route_first,2026-12-25,a90b52b,route,,,,6803,,,global route failed after 100 rounds; overflow over the banks
route_fourth,2026-12-25,bbb6960,route,,,,7954,,,global route failed after 30 rounds; about 300 nets cross the bank rows
place_depth16,2026-12-25,bbb6960,place,0.156,0.000,,,,685889,DESC_QUEUE_DEPTH 16; 24374 cells at synthesis; core 1998.24 x 1428.84 um; 54.01% at floorplan; grant path slack 4.546 ns; early sign-off PARTIAL with lock sdc constrained exceptions passed
