name,figure,value
reach_engine,bench_sweep_cycles,512
reach_engine,bench_virus_end_ns,2419.1
reach_engine,bench_virus_start_ns,1282.4
reach_engine,cell_area_um2,1783.13
reach_engine,core_area_um2,27125.8
reach_engine,die_area_um2,221299
reach_engine,excepted_endpoints,2154
reach_engine,exceptions,19
reach_engine,hold_slack_ns,0.006581
reach_engine,max_delays_ns,15.74
reach_engine,period_ns,0.74
reach_engine,power_mw,416.279
reach_engine,setup_slack_ns,0.001954
reach_engine,synth_cells,6720
reach_engine,timed_endpoints,60007
reach_engine,wire_length_um,396795
reach_engine_eco,bench_sweep_cycles,512
reach_engine_eco,bench_virus_end_ns,2419.1
reach_engine_eco,bench_virus_start_ns,1282.4
reach_engine_eco,cell_area_um2,1858.05
reach_engine_eco,core_area_um2,27125.8
reach_engine_eco,die_area_um2,221299
reach_engine_eco,excepted_endpoints,2168
reach_engine_eco,exceptions,18
reach_engine_eco,hold_slack_ns,0.00533
reach_engine_eco,max_delays_ns,15.74
reach_engine_eco,period_ns,0.74
reach_engine_eco,power_mw,416.729
reach_engine_eco,setup_slack_ns,0.004218
reach_engine_eco,synth_cells,6728
reach_engine_eco,timed_endpoints,60047
reach_engine_eco,wire_length_um,393029
reach_tile,bench_sweep_cycles,512
reach_tile,bench_virus_end_ns,2419.1
reach_tile,bench_virus_start_ns,1282.4
reach_tile,cell_area_um2,5257.7
reach_tile,core_area_um2,6951.5
reach_tile,die_area_um2,8281.7
reach_tile,excepted_endpoints,0
reach_tile,exceptions,1
reach_tile,hold_slack_ns,0.001961
reach_tile,period_ns,0.74
reach_tile,power_mw,13.362
reach_tile,setup_slack_ns,0.009079
reach_tile,synth_cells,28404
reach_tile,timed_endpoints,28809
reach_tile,wire_length_um,414730
reach_tile_eco,bench_sweep_cycles,512
reach_tile_eco,bench_virus_end_ns,2419.1
reach_tile_eco,bench_virus_start_ns,1282.4
reach_tile_eco,cell_area_um2,5258.17
reach_tile_eco,core_area_um2,6951.51
reach_tile_eco,die_area_um2,8281.67
reach_tile_eco,excepted_endpoints,0
reach_tile_eco,exceptions,1
reach_tile_eco,hold_slack_ns,0.002389
reach_tile_eco,period_ns,0.74
reach_tile_eco,power_mw,13.3615
reach_tile_eco,setup_slack_ns,0.009021
reach_tile_eco,synth_cells,28495
reach_tile_eco,timed_endpoints,28809
reach_tile_eco,wire_length_um,414820
