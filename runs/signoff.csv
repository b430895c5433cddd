name,figure,value
cluster,bench_clash_bytes_per_cycle,16
cluster,bench_cycles,22719
cluster,bench_input_bytes_per_cycle,16
cluster,bench_near_full_bytes_per_cycle,16
cluster,bench_stored_bytes_per_cycle,16
cluster,cell_area_um2,6248.35
cluster,core_area_um2,39785.9
cluster,die_area_um2,108247
cluster,excepted_endpoints,1112
cluster,exceptions,14
cluster,hold_slack_ns,0.012756
cluster,max_delays_ns,1.25
cluster,period_ns,1.25
cluster,power_mw,333.326
cluster,setup_slack_ns,0.207426
cluster,synth_cells,26526
cluster,timed_endpoints,25749
cluster,wire_length_um,575563
cluster_900,bench_clash_bytes_per_cycle,16
cluster_900,bench_cycles,23048
cluster_900,bench_input_bytes_per_cycle,16
cluster_900,bench_near_full_bytes_per_cycle,16
cluster_900,bench_stored_bytes_per_cycle,16
cluster_900,cell_area_um2,6248.35
cluster_900,core_area_um2,39785.9
cluster_900,die_area_um2,108247
cluster_900,excepted_endpoints,1112
cluster_900,exceptions,14
cluster_900,hold_slack_ns,0.012756
cluster_900,max_delays_ns,2.361
cluster_900,period_ns,1.111
cluster_900,power_mw,346.462
cluster_900,setup_slack_ns,0.068426
cluster_900,synth_cells,26526
cluster_900,timed_endpoints,25749
cluster_900,wire_length_um,575563
cluster_rev_b,bench_clash_bytes_per_cycle,16
cluster_rev_b,bench_cycles,22719
cluster_rev_b,bench_input_bytes_per_cycle,16
cluster_rev_b,bench_near_full_bytes_per_cycle,16
cluster_rev_b,bench_stored_bytes_per_cycle,16
cluster_rev_b,cell_area_um2,6270.95
cluster_rev_b,core_area_um2,39785.9
cluster_rev_b,die_area_um2,108247
cluster_rev_b,excepted_endpoints,1672
cluster_rev_b,exceptions,14
cluster_rev_b,hold_slack_ns,0.012344
cluster_rev_b,max_delays_ns,1.25
cluster_rev_b,period_ns,1.25
cluster_rev_b,power_mw,507.806
cluster_rev_b,setup_slack_ns,0.170919
cluster_rev_b,synth_cells,26233
cluster_rev_b,timed_endpoints,26957
cluster_rev_b,wire_length_um,578573
cluster_rev_b_900,bench_clash_bytes_per_cycle,16
cluster_rev_b_900,bench_cycles,23048
cluster_rev_b_900,bench_input_bytes_per_cycle,16
cluster_rev_b_900,bench_near_full_bytes_per_cycle,16
cluster_rev_b_900,bench_stored_bytes_per_cycle,16
cluster_rev_b_900,cell_area_um2,6270.95
cluster_rev_b_900,core_area_um2,39785.9
cluster_rev_b_900,die_area_um2,108247
cluster_rev_b_900,excepted_endpoints,1672
cluster_rev_b_900,exceptions,14
cluster_rev_b_900,hold_slack_ns,0.012344
cluster_rev_b_900,max_delays_ns,2.361
cluster_rev_b_900,period_ns,1.111
cluster_rev_b_900,power_mw,543.843
cluster_rev_b_900,setup_slack_ns,0.031918
cluster_rev_b_900,synth_cells,26233
cluster_rev_b_900,timed_endpoints,26957
cluster_rev_b_900,wire_length_um,578573
engine,bench_clash_bytes_per_cycle,16
engine,bench_cycles,22719
engine,bench_input_bytes_per_cycle,16
engine,bench_near_full_bytes_per_cycle,16
engine,bench_stored_bytes_per_cycle,16
engine,cell_area_um2,6084.58
engine,core_area_um2,15757.2
engine,die_area_um2,16319.2
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.010194
engine,period_ns,1.25
engine,power_mw,63.3532
engine,setup_slack_ns,0.166527
engine,synth_cells,34687
engine,timed_endpoints,19056
engine,wire_length_um,310847
engine_900,bench_clash_bytes_per_cycle,16
engine_900,bench_cycles,23048
engine_900,bench_input_bytes_per_cycle,16
engine_900,bench_near_full_bytes_per_cycle,16
engine_900,bench_stored_bytes_per_cycle,16
engine_900,cell_area_um2,6084.58
engine_900,core_area_um2,15757.2
engine_900,die_area_um2,16319.2
engine_900,excepted_endpoints,0
engine_900,exceptions,2
engine_900,hold_slack_ns,0.010194
engine_900,period_ns,1.111
engine_900,power_mw,66.1363
engine_900,setup_slack_ns,0.027527
engine_900,synth_cells,34687
engine_900,timed_endpoints,19056
engine_900,wire_length_um,310847
