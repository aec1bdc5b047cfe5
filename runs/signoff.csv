name,figure,value
mlp_engine,bench_shard_cycles,21504
mlp_engine,cell_area_um2,12047
mlp_engine,core_area_um2,100270
mlp_engine,die_area_um2,100441
mlp_engine,excepted_endpoints,62
mlp_engine,exceptions,8
mlp_engine,hold_slack_ns,0.010181
mlp_engine,max_delays_ns,10.68
mlp_engine,period_ns,0.68
mlp_engine,power_mw,567.305
mlp_engine,setup_slack_ns,0.010341
mlp_engine,synth_cells,46645
mlp_engine,timed_endpoints,71073
mlp_engine,wire_length_um,1.2867e+06
mlp_engine_eco,bench_shard_cycles,21504
mlp_engine_eco,cell_area_um2,12047
mlp_engine_eco,core_area_um2,100270
mlp_engine_eco,die_area_um2,100441
mlp_engine_eco,excepted_endpoints,62
mlp_engine_eco,exceptions,8
mlp_engine_eco,hold_slack_ns,0.010181
mlp_engine_eco,max_delays_ns,10.68
mlp_engine_eco,period_ns,0.68
mlp_engine_eco,power_mw,567.323
mlp_engine_eco,setup_slack_ns,0.010341
mlp_engine_eco,synth_cells,46645
mlp_engine_eco,timed_endpoints,71073
mlp_engine_eco,wire_length_um,1.2867e+06
mlp_slice,bench_shard_cycles,21504
mlp_slice,cell_area_um2,10121.6
mlp_slice,core_area_um2,15814.3
mlp_slice,die_area_um2,15855.6
mlp_slice,excepted_endpoints,0
mlp_slice,exceptions,4
mlp_slice,hold_slack_ns,0.008249
mlp_slice,period_ns,0.68
mlp_slice,power_mw,101.566
mlp_slice,setup_slack_ns,0.016443
mlp_slice,synth_cells,59880
mlp_slice,timed_endpoints,46978
mlp_slice,wire_length_um,284641
mlp_slice_eco,bench_shard_cycles,21504
mlp_slice_eco,cell_area_um2,10127.2
mlp_slice_eco,core_area_um2,15814.3
mlp_slice_eco,die_area_um2,15855.6
mlp_slice_eco,excepted_endpoints,0
mlp_slice_eco,exceptions,4
mlp_slice_eco,hold_slack_ns,0.008249
mlp_slice_eco,period_ns,0.68
mlp_slice_eco,power_mw,101.57
mlp_slice_eco,setup_slack_ns,0.016444
mlp_slice_eco,synth_cells,59847
mlp_slice_eco,timed_endpoints,46978
mlp_slice_eco,wire_length_um,285152
