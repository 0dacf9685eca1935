name,figure,value
qpc_slice,bench_events_per_cycle,1
qpc_slice,bench_latency_max_cycles,12
qpc_slice,bench_power_from_ns,5543.1
qpc_slice,bench_power_to_ns,19655.1
qpc_slice,bench_shift_from_ns,533
qpc_slice,bench_shift_to_ns,12543
qpc_slice,bench_stream_events_per_cycle,1
qpc_slice,bench_stream_results_per_cycle,1
qpc_slice,cell_area_um2,2703.07
qpc_slice,core_area_um2,9800.97
qpc_slice,die_area_um2,10245.1
qpc_slice,excepted_endpoints,682
qpc_slice,exceptions,10
qpc_slice,hold_slack_ns,0.007276
qpc_slice,max_delays_ns,1.176
qpc_slice,period_ns,1.176
qpc_slice,power_mw,70.932
qpc_slice,setup_slack_ns,0.147123
qpc_slice,synth_cells,12300
qpc_slice,timed_endpoints,27939
qpc_slice,wire_length_um,101781
qpc_top,bench_events_per_cycle,1
qpc_top,bench_latency_max_cycles,12
qpc_top,bench_power_from_ns,5543.1
qpc_top,bench_power_to_ns,19655.1
qpc_top,bench_shift_from_ns,533
qpc_top,bench_shift_to_ns,12543
qpc_top,bench_stream_events_per_cycle,1
qpc_top,bench_stream_results_per_cycle,1
qpc_top,cell_area_um2,3494.88
qpc_top,core_area_um2,57292.6
qpc_top,die_area_um2,59496.6
qpc_top,excepted_endpoints,1869
qpc_top,exceptions,23
qpc_top,hold_slack_ns,0.004518
qpc_top,max_delays_ns,1.176
qpc_top,period_ns,1.176
qpc_top,power_mw,130.163
qpc_top,setup_slack_ns,0.071036
qpc_top,synth_cells,10743
qpc_top,timed_endpoints,34158
qpc_top,wire_length_um,302714
