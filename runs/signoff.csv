name,figure,value
ars_slice,bench_cycles,6634
ars_slice,bench_fp32_accumulations_per_cycle,47.99
ars_slice,bench_fp32_accumulations_per_cycle_fanin1,33.17
ars_slice,bench_fp32_accumulations_per_cycle_fanin1_window_end_ns,4165.2
ars_slice,bench_fp32_accumulations_per_cycle_fanin1_window_start_ns,3673.8
ars_slice,bench_fp32_accumulations_per_cycle_window_end_ns,4934.7
ars_slice,bench_fp32_accumulations_per_cycle_window_start_ns,3733.2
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
