name,figure,value
tpg_quadrant,bench_latency_cycles,15
tpg_quadrant,bench_towers_per_crossing,84
tpg_quadrant,cell_area_um2,6941.26
tpg_quadrant,core_area_um2,30423.4
tpg_quadrant,die_area_um2,32041.5
tpg_quadrant,excepted_endpoints,1639
tpg_quadrant,exceptions,13
tpg_quadrant,hold_slack_ns,0.005104
tpg_quadrant,max_delays_ns,0.891
tpg_quadrant,period_ns,0.891
tpg_quadrant,power_mw,39.4808
tpg_quadrant,setup_slack_ns,0.086126
tpg_quadrant,synth_cells,38296
tpg_quadrant,timed_endpoints,33044
tpg_quadrant,wire_length_um,446203
tpg_quadrant_1_2,bench_latency_cycles,15
tpg_quadrant_1_2,bench_towers_per_crossing,84
tpg_quadrant_1_2,cell_area_um2,6974.72
tpg_quadrant_1_2,core_area_um2,30423.4
tpg_quadrant_1_2,die_area_um2,32041.5
tpg_quadrant_1_2,excepted_endpoints,1665
tpg_quadrant_1_2,exceptions,17
tpg_quadrant_1_2,hold_slack_ns,0.003193
tpg_quadrant_1_2,max_delays_ns,0.891
tpg_quadrant_1_2,period_ns,0.891
tpg_quadrant_1_2,power_mw,39.5283
tpg_quadrant_1_2,setup_slack_ns,0.044043
tpg_quadrant_1_2,synth_cells,38401
tpg_quadrant_1_2,timed_endpoints,49896
tpg_quadrant_1_2,wire_length_um,451899
tpg_quadrant_1_3,bench_latency_cycles,15
tpg_quadrant_1_3,bench_towers_per_crossing,84
tpg_quadrant_1_3,cell_area_um2,7118.54
tpg_quadrant_1_3,core_area_um2,30423.4
tpg_quadrant_1_3,die_area_um2,32041.5
tpg_quadrant_1_3,excepted_endpoints,1665
tpg_quadrant_1_3,exceptions,17
tpg_quadrant_1_3,hold_slack_ns,0.00312
tpg_quadrant_1_3,max_delays_ns,0.891
tpg_quadrant_1_3,period_ns,0.891
tpg_quadrant_1_3,power_mw,39.5299
tpg_quadrant_1_3,setup_slack_ns,0.044106
tpg_quadrant_1_3,synth_cells,38401
tpg_quadrant_1_3,timed_endpoints,49896
tpg_quadrant_1_3,wire_length_um,452537
tpg_quadrant_1_4,bench_latency_cycles,15
tpg_quadrant_1_4,bench_towers_per_crossing,84
tpg_quadrant_1_4,cell_area_um2,7118.54
tpg_quadrant_1_4,core_area_um2,30423.4
tpg_quadrant_1_4,die_area_um2,32041.5
tpg_quadrant_1_4,excepted_endpoints,1667
tpg_quadrant_1_4,exceptions,17
tpg_quadrant_1_4,hold_slack_ns,0.003129
tpg_quadrant_1_4,max_delays_ns,0.891
tpg_quadrant_1_4,period_ns,0.891
tpg_quadrant_1_4,power_mw,39.5362
tpg_quadrant_1_4,setup_slack_ns,0.043126
tpg_quadrant_1_4,synth_cells,38463
tpg_quadrant_1_4,timed_endpoints,49914
tpg_quadrant_1_4,wire_length_um,453086
tpg_quadrant_2_0,bench_latency_cycles,15
tpg_quadrant_2_0,bench_towers_per_crossing,84
tpg_quadrant_2_0,cell_area_um2,7623.85
tpg_quadrant_2_0,core_area_um2,30423.4
tpg_quadrant_2_0,die_area_um2,32041.5
tpg_quadrant_2_0,excepted_endpoints,1691
tpg_quadrant_2_0,exceptions,17
tpg_quadrant_2_0,hold_slack_ns,0.011432
tpg_quadrant_2_0,max_delays_ns,0.891
tpg_quadrant_2_0,period_ns,0.891
tpg_quadrant_2_0,power_mw,39.5682
tpg_quadrant_2_0,setup_slack_ns,0.108921
tpg_quadrant_2_0,synth_cells,38587
tpg_quadrant_2_0,timed_endpoints,50140
tpg_quadrant_2_0,wire_length_um,459899
tpg_quadrant_eco,bench_latency_cycles,15
tpg_quadrant_eco,bench_towers_per_crossing,84
tpg_quadrant_eco,cell_area_um2,6945.33
tpg_quadrant_eco,core_area_um2,30423.4
tpg_quadrant_eco,die_area_um2,32041.5
tpg_quadrant_eco,excepted_endpoints,1639
tpg_quadrant_eco,exceptions,17
tpg_quadrant_eco,hold_slack_ns,0.003014
tpg_quadrant_eco,max_delays_ns,0.891
tpg_quadrant_eco,period_ns,0.891
tpg_quadrant_eco,power_mw,39.481
tpg_quadrant_eco,setup_slack_ns,0.086126
tpg_quadrant_eco,synth_cells,38296
tpg_quadrant_eco,timed_endpoints,49746
tpg_quadrant_eco,wire_length_um,446533
