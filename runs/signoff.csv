name,figure,value
qpc_slice,bench_events_per_cycle,1
qpc_slice,bench_latency_max_cycles,12
qpc_slice,bench_power_from_ns,5543.1
qpc_slice,bench_power_to_ns,19655.1
qpc_slice,bench_shift_from_ns,533
qpc_slice,bench_shift_to_ns,12543
qpc_slice,bench_stream_events_per_cycle,1
qpc_slice,bench_stream_results_per_cycle,1
qpc_slice,cell_area_um2,2738.09
qpc_slice,core_area_um2,9733.46
qpc_slice,die_area_um2,10176.1
qpc_slice,excepted_endpoints,770
qpc_slice,exceptions,10
qpc_slice,hold_slack_ns,0.007614
qpc_slice,max_delays_ns,1.176
qpc_slice,period_ns,1.176
qpc_slice,power_mw,70.5628
qpc_slice,setup_slack_ns,0.017656
qpc_slice,synth_cells,12312
qpc_slice,timed_endpoints,27939
qpc_slice,wire_length_um,104551
qpc_slice_eco1,bench_events_per_cycle,1
qpc_slice_eco1,bench_latency_max_cycles,12
qpc_slice_eco1,bench_power_from_ns,5543.1
qpc_slice_eco1,bench_power_to_ns,19655.1
qpc_slice_eco1,bench_shift_from_ns,533
qpc_slice_eco1,bench_shift_to_ns,12543
qpc_slice_eco1,bench_stream_events_per_cycle,1
qpc_slice_eco1,bench_stream_results_per_cycle,1
qpc_slice_eco1,cell_area_um2,2739.17
qpc_slice_eco1,core_area_um2,9733.46
qpc_slice_eco1,die_area_um2,10176.1
qpc_slice_eco1,excepted_endpoints,770
qpc_slice_eco1,exceptions,10
qpc_slice_eco1,hold_slack_ns,0.007913
qpc_slice_eco1,max_delays_ns,1.176
qpc_slice_eco1,period_ns,1.176
qpc_slice_eco1,power_mw,70.5654
qpc_slice_eco1,setup_slack_ns,0.017435
qpc_slice_eco1,synth_cells,12321
qpc_slice_eco1,timed_endpoints,27939
qpc_slice_eco1,wire_length_um,105441
qpc_top,bench_events_per_cycle,1
qpc_top,bench_latency_max_cycles,12
qpc_top,bench_power_from_ns,5543.1
qpc_top,bench_power_to_ns,19655.1
qpc_top,bench_shift_from_ns,533
qpc_top,bench_shift_to_ns,12543
qpc_top,bench_stream_events_per_cycle,1
qpc_top,bench_stream_results_per_cycle,1
qpc_top,cell_area_um2,3411.34
qpc_top,core_area_um2,57054.5
qpc_top,die_area_um2,59253.7
qpc_top,excepted_endpoints,1881
qpc_top,exceptions,23
qpc_top,hold_slack_ns,0.006217
qpc_top,max_delays_ns,1.176
qpc_top,period_ns,1.176
qpc_top,power_mw,128.375
qpc_top,setup_slack_ns,0.128792
qpc_top,synth_cells,10745
qpc_top,timed_endpoints,34158
qpc_top,wire_length_um,300628
qpc_top_eco1,bench_events_per_cycle,1
qpc_top_eco1,bench_latency_max_cycles,12
qpc_top_eco1,bench_power_from_ns,5543.1
qpc_top_eco1,bench_power_to_ns,19655.1
qpc_top_eco1,bench_shift_from_ns,533
qpc_top_eco1,bench_shift_to_ns,12543
qpc_top_eco1,bench_stream_events_per_cycle,1
qpc_top_eco1,bench_stream_results_per_cycle,1
qpc_top_eco1,cell_area_um2,3411.34
qpc_top_eco1,core_area_um2,57054.5
qpc_top_eco1,die_area_um2,59253.7
qpc_top_eco1,excepted_endpoints,1881
qpc_top_eco1,exceptions,23
qpc_top_eco1,hold_slack_ns,0.006217
qpc_top_eco1,max_delays_ns,1.176
qpc_top_eco1,period_ns,1.176
qpc_top_eco1,power_mw,128.375
qpc_top_eco1,setup_slack_ns,0.128792
qpc_top_eco1,synth_cells,10745
qpc_top_eco1,timed_endpoints,34158
qpc_top_eco1,wire_length_um,300628
