name,figure,value
sdf_part,bench_cycles,1799
sdf_part,bench_event_interval,25
sdf_part,bench_event_latency,176
sdf_part,bench_event_latency_last_cell,311
sdf_part,bench_tower_latency,2
sdf_part,cell_area_um2,6998.2
sdf_part,core_area_um2,16146.7
sdf_part,die_area_um2,16242.8
sdf_part,excepted_endpoints,0
sdf_part,exceptions,2
sdf_part,hold_slack_ns,0.010832
sdf_part,period_ns,1
sdf_part,power_mw,34.5137
sdf_part,setup_slack_ns,0.12981
sdf_part,synth_cells,44810
sdf_part,timed_endpoints,28880
sdf_part,wire_length_um,285721
sdf_top,bench_cycles,1799
sdf_top,bench_event_interval,25
sdf_top,bench_event_latency,176
sdf_top,bench_event_latency_last_cell,311
sdf_top,bench_tower_latency,2
sdf_top,cell_area_um2,4282.41
sdf_top,core_area_um2,136143
sdf_top,die_area_um2,136449
sdf_top,excepted_endpoints,11720
sdf_top,exceptions,11
sdf_top,hold_slack_ns,0.004975
sdf_top,max_delays_ns,13.5
sdf_top,period_ns,1
sdf_top,power_mw,224.762
sdf_top,setup_slack_ns,0.071493
sdf_top,synth_cells,22364
sdf_top,timed_endpoints,24964
sdf_top,wire_length_um,419909
