name,figure,value
mbr,bench_mb_cycles,24
mbr,cell_area_um2,812300
mbr,core_area_um2,2.85517e+06
mbr,die_area_um2,2.90756e+06
mbr,excepted_endpoints,2532
mbr,exceptions,16
mbr,hold_slack_ns,0.050153
mbr,max_delays_ns,10
mbr,period_ns,10
mbr,power_mw,45.0995
mbr,setup_slack_ns,0.274469
mbr,synth_cells,24484
mbr,timed_endpoints,36953
mbr,wire_length_um,3.33828e+06
