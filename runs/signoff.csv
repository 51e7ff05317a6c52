name,figure,value
bsync,bench_cycles,56704
bsync,bench_latency_cycles,14
bsync,bench_latency_spread_cycles,0
bsync,bench_samples_per_cycle,2
bsync,bench_traffic_end_ns,672445
bsync,bench_traffic_start_ns,456604
bsync,cell_area_um2,565635
bsync,core_area_um2,5.50947e+06
bsync,die_area_um2,5.69392e+06
bsync,excepted_endpoints,10522
bsync,exceptions,17
bsync,hold_slack_ns,0.101168
bsync,max_delays_ns,18
bsync,period_ns,12
bsync,power_mw,119.988
bsync,setup_slack_ns,0.353623
bsync,synth_cells,32847
bsync,timed_endpoints,45851
bsync,wire_length_um,3.51654e+06
