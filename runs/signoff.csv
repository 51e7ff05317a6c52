name,figure,value
bsync,bench_cycles,60308
bsync,bench_latency_cycles,14
bsync,bench_latency_spread_cycles,0
bsync,bench_samples_per_cycle,2
bsync,bench_traffic_end_ns,595541
bsync,bench_traffic_start_ns,415676
bsync,cell_area_um2,596933
bsync,core_area_um2,5.50947e+06
bsync,die_area_um2,5.69392e+06
bsync,excepted_endpoints,11166
bsync,exceptions,20
bsync,hold_slack_ns,0.14488
bsync,max_delays_ns,15
bsync,period_ns,10
bsync,power_mw,102.225
bsync,setup_slack_ns,0.469485
bsync,synth_cells,34744
bsync,timed_endpoints,48814
bsync,wire_length_um,3.67273e+06
bsync_compact,aspect,1.59984
bsync_compact,bench_cycles,60308
bsync_compact,bench_latency_cycles,14
bsync_compact,bench_latency_spread_cycles,0
bsync_compact,bench_samples_per_cycle,2
bsync_compact,bench_traffic_end_ns,595541
bsync_compact,bench_traffic_start_ns,415676
bsync_compact,cell_area_um2,597197
bsync_compact,core_area_um2,4.38483e+06
bsync_compact,die_area_um2,4.54963e+06
bsync_compact,excepted_endpoints,11166
bsync_compact,exceptions,20
bsync_compact,hold_slack_ns,0.117594
bsync_compact,max_delays_ns,15
bsync_compact,period_ns,10
bsync_compact,power_mw,102.757
bsync_compact,setup_slack_ns,0.557406
bsync_compact,synth_cells,34744
bsync_compact,timed_endpoints,48872
bsync_compact,wire_length_um,3.67343e+06
bsync_eco,bench_cycles,56704
bsync_eco,bench_latency_cycles,14
bsync_eco,bench_latency_spread_cycles,0
bsync_eco,bench_samples_per_cycle,2
bsync_eco,bench_traffic_end_ns,672445
bsync_eco,bench_traffic_start_ns,456604
bsync_eco,cell_area_um2,568528
bsync_eco,core_area_um2,5.50947e+06
bsync_eco,die_area_um2,5.69392e+06
bsync_eco,excepted_endpoints,10522
bsync_eco,exceptions,17
bsync_eco,hold_slack_ns,0.116072
bsync_eco,max_delays_ns,18
bsync_eco,period_ns,12
bsync_eco,power_mw,119.847
bsync_eco,setup_slack_ns,0.452053
bsync_eco,synth_cells,33119
bsync_eco,timed_endpoints,45853
bsync_eco,wire_length_um,3.4908e+06
