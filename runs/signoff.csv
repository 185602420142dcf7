name,figure,value
osd_part,bench_back_to_back_cycles,79.3
osd_part,bench_solve_cycles,69
osd_part,cell_area_um2,3386.61
osd_part,core_area_um2,6856.8
osd_part,die_area_um2,7039.46
osd_part,excepted_endpoints,0
osd_part,exceptions,1
osd_part,hold_slack_ns,0.008511
osd_part,period_ns,1.111
osd_part,power_mw,17.8655
osd_part,setup_slack_ns,0.00995
osd_part,synth_cells,17838
osd_part,timed_endpoints,21051
osd_part,wire_length_um,138595
osd_part_eco,bench_back_to_back_cycles,79.3
osd_part_eco,bench_solve_cycles,69
osd_part_eco,cell_area_um2,3794.46
osd_part_eco,core_area_um2,6856.8
osd_part_eco,die_area_um2,7039.46
osd_part_eco,excepted_endpoints,0
osd_part_eco,exceptions,1
osd_part_eco,hold_slack_ns,0.008127
osd_part_eco,period_ns,1.111
osd_part_eco,power_mw,18.3447
osd_part_eco,setup_slack_ns,0.004623
osd_part_eco,synth_cells,20814
osd_part_eco,timed_endpoints,21051
osd_part_eco,wire_length_um,189061
osd_top,cell_area_um2,11134.8
osd_top,core_area_um2,111588
osd_top,die_area_um2,112333
osd_top,excepted_endpoints,0
osd_top,exceptions,1
osd_top,hold_slack_ns,0.006745
osd_top,period_ns,1.111
osd_top,setup_slack_ns,0.016196
osd_top,synth_cells,54506
osd_top,timed_endpoints,80442
osd_top,wire_length_um,972695
osd_top_eco,cell_area_um2,11140.1
osd_top_eco,core_area_um2,111588
osd_top_eco,die_area_um2,112333
osd_top_eco,excepted_endpoints,0
osd_top_eco,exceptions,1
osd_top_eco,hold_slack_ns,0.006721
osd_top_eco,period_ns,1.111
osd_top_eco,setup_slack_ns,0.011907
osd_top_eco,synth_cells,54506
osd_top_eco,timed_endpoints,80442
osd_top_eco,wire_length_um,972726
