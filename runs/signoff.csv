name,figure,value
mbr,bench_mb_cycles,24
mbr,cell_area_um2,803458
mbr,core_area_um2,2.85517e+06
mbr,die_area_um2,2.90756e+06
mbr,excepted_endpoints,2558
mbr,exceptions,16
mbr,hold_slack_ns,-0.32492
mbr,max_delays_ns,10
mbr,period_ns,10
mbr,power_mw,45.764
mbr,setup_slack_ns,-1.01544
mbr,synth_cells,24364
mbr,timed_endpoints,36993
mbr,wire_length_um,3.57739e+06
