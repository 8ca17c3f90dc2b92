name,figure,value
lu_part,bench_banded_update_rate,0.842
lu_part,bench_cycles,49783
lu_part,bench_update_rate,1.131
lu_part,cell_area_um2,6980.51
lu_part,core_area_um2,26780.3
lu_part,die_area_um2,27136.2
lu_part,excepted_endpoints,12844
lu_part,exceptions,7
lu_part,hold_slack_ns,0.007407
lu_part,multicycles,3
lu_part,period_ns,1.25
lu_part,power_mw,68.7469
lu_part,setup_slack_ns,0.017795
lu_part,synth_cells,46071
lu_part,timed_endpoints,48536
lu_part,wire_length_um,415569
taupe_lu,bench_banded_update_rate,0.842
taupe_lu,bench_cycles,49783
taupe_lu,bench_update_rate,1.131
taupe_lu,cell_area_um2,7355.38
taupe_lu,core_area_um2,186444
taupe_lu,die_area_um2,194826
taupe_lu,excepted_endpoints,27160
taupe_lu,exceptions,25
taupe_lu,hold_slack_ns,0.010503
taupe_lu,max_delays_ns,4
taupe_lu,multicycles,10
taupe_lu,period_ns,1.25
taupe_lu,power_mw,314.234
taupe_lu,setup_slack_ns,0.000458
taupe_lu,synth_cells,36409
taupe_lu,timed_endpoints,54606
taupe_lu,wire_length_um,1.20299e+06
taupe_lu_eco,bench_banded_update_rate,0.842
taupe_lu_eco,bench_cycles,49783
taupe_lu_eco,bench_update_rate,1.131
taupe_lu_eco,cell_area_um2,7355.58
taupe_lu_eco,core_area_um2,186444
taupe_lu_eco,die_area_um2,194826
taupe_lu_eco,excepted_endpoints,27160
taupe_lu_eco,exceptions,25
taupe_lu_eco,hold_slack_ns,0.010503
taupe_lu_eco,max_delays_ns,4
taupe_lu_eco,multicycles,10
taupe_lu_eco,period_ns,1.25
taupe_lu_eco,power_mw,314.234
taupe_lu_eco,setup_slack_ns,0.000489
taupe_lu_eco,synth_cells,35863
taupe_lu_eco,timed_endpoints,54606
taupe_lu_eco,wire_length_um,1.20319e+06
