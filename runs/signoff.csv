name,figure,value
cluster,bench_clash_bytes_per_cycle,16
cluster,bench_cycles,22719
cluster,bench_input_bytes_per_cycle,16
cluster,bench_near_full_bytes_per_cycle,16
cluster,bench_stored_bytes_per_cycle,16
cluster,cell_area_um2,6673.81
cluster,core_area_um2,54517.5
cluster,die_area_um2,123077
cluster,excepted_endpoints,1672
cluster,exceptions,14
cluster,hold_slack_ns,0.012223
cluster,max_delays_ns,1.25
cluster,period_ns,1.25
cluster,power_mw,506.097
cluster,setup_slack_ns,0.070843
cluster,synth_cells,26188
cluster,timed_endpoints,26714
cluster,wire_length_um,585484
engine,bench_clash_bytes_per_cycle,16
engine,bench_cycles,22719
engine,bench_input_bytes_per_cycle,16
engine,bench_near_full_bytes_per_cycle,16
engine,bench_stored_bytes_per_cycle,16
engine,cell_area_um2,6005.63
engine,core_area_um2,15757.2
engine,die_area_um2,16319.2
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.010646
engine,period_ns,1.25
engine,power_mw,101.906
engine,setup_slack_ns,0.054876
engine,synth_cells,33961
engine,timed_endpoints,20261
engine,wire_length_um,297596
