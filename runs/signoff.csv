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
