name,figure,value
mbr,bench_mb_cycles,24
mbr,cell_area_um2,813354
mbr,core_area_um2,2.85517e+06
mbr,die_area_um2,2.90756e+06
mbr,excepted_endpoints,2614
mbr,exceptions,16
mbr,hold_slack_ns,0.052003
mbr,max_delays_ns,10
mbr,period_ns,10
mbr,power_mw,45.5842
mbr,setup_slack_ns,0.169202
mbr,synth_cells,24503
mbr,timed_endpoints,37204
mbr,wire_length_um,3.30905e+06
mbr-a1,bench_grant_wait_max,4
mbr-a1,bench_mb_cycles,24
mbr-a1,cell_area_um2,812300
mbr-a1,core_area_um2,2.85517e+06
mbr-a1,die_area_um2,2.90756e+06
mbr-a1,excepted_endpoints,2536
mbr-a1,exceptions,16
mbr-a1,hold_slack_ns,0.050175
mbr-a1,max_delays_ns,10
mbr-a1,period_ns,10
mbr-a1,power_mw,45.1343
mbr-a1,setup_slack_ns,0.543981
mbr-a1,synth_cells,24487
mbr-a1,timed_endpoints,36973
mbr-a1,wire_length_um,3.36312e+06
mbr-b0,bench_grant_wait_max,4
mbr-b0,bench_mb_cycles,24
mbr-b0,cell_area_um2,819748
mbr-b0,core_area_um2,2.85517e+06
mbr-b0,die_area_um2,2.90756e+06
mbr-b0,excepted_endpoints,2696
mbr-b0,exceptions,16
mbr-b0,hold_slack_ns,0.048632
mbr-b0,max_delays_ns,10
mbr-b0,period_ns,10
mbr-b0,power_mw,37.2795
mbr-b0,setup_slack_ns,0.318833
mbr-b0,synth_cells,24498
mbr-b0,timed_endpoints,37519
mbr-b0,wire_length_um,3.37292e+06
