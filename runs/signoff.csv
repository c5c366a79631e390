name,figure,value
reach_tile,bench_sweep_cycles,512
reach_tile,bench_virus_end_ns,2419.1
reach_tile,bench_virus_start_ns,1282.4
reach_tile,cell_area_um2,4833.49
reach_tile,core_area_um2,20944.8
reach_tile,die_area_um2,22491.9
reach_tile,excepted_endpoints,0
reach_tile,exceptions,1
reach_tile,hold_slack_ns,0.006381
reach_tile,period_ns,0.74
reach_tile,power_mw,50.3841
reach_tile,setup_slack_ns,0.030104
reach_tile,synth_cells,28242
reach_tile,timed_endpoints,28743
reach_tile,wire_length_um,364593
