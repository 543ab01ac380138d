name,figure,value
ars_slice,bench_cycles,6634
ars_slice,bench_fp32_accumulations_per_cycle,47.99
ars_slice,bench_fp32_accumulations_per_cycle_fanin1,33.17
ars_slice,bench_fp32_accumulations_per_cycle_fanin1_window_end_ns,4165.2
ars_slice,bench_fp32_accumulations_per_cycle_fanin1_window_start_ns,3673.8
ars_slice,bench_fp32_accumulations_per_cycle_window_end_ns,4934.7
ars_slice,bench_fp32_accumulations_per_cycle_window_start_ns,3733.2
ars_slice,bench_random_order_accumulations_per_cycle,34.3
ars_slice,bench_single_stream_accumulations_per_cycle,48
ars_slice,cell_area_um2,10658.1
ars_slice,core_area_um2,16879.7
ars_slice,die_area_um2,16936.1
ars_slice,excepted_endpoints,108
ars_slice,exceptions,10
ars_slice,hold_slack_ns,0.002647
ars_slice,period_ns,0.9009
ars_slice,power_mw,55.8102
ars_slice,setup_slack_ns,0.002088
ars_slice,synth_cells,50178
ars_slice,timed_endpoints,149155
ars_slice,wire_length_um,399438
ars_top,bench_cycles,6634
ars_top,bench_fp32_accumulations_per_cycle,47.99
ars_top,bench_fp32_accumulations_per_cycle_fanin1,33.17
ars_top,bench_fp32_accumulations_per_cycle_fanin1_window_end_ns,4165.2
ars_top,bench_fp32_accumulations_per_cycle_fanin1_window_start_ns,3673.8
ars_top,bench_fp32_accumulations_per_cycle_window_end_ns,4934.7
ars_top,bench_fp32_accumulations_per_cycle_window_start_ns,3733.2
ars_top,bench_random_order_accumulations_per_cycle,34.3
ars_top,bench_single_stream_accumulations_per_cycle,48
ars_top,cell_area_um2,3581.74
ars_top,core_area_um2,124798
ars_top,die_area_um2,125070
ars_top,excepted_endpoints,1294
ars_top,exceptions,17
ars_top,hold_slack_ns,0.004264
ars_top,max_delays_ns,0.9
ars_top,period_ns,0.9009
ars_top,power_mw,346.559
ars_top,setup_slack_ns,0
ars_top,synth_cells,11196
ars_top,timed_endpoints,71929
ars_top,wire_length_um,276650
