name,figure,value
ars_slice,bench_cycles,6636
ars_slice,bench_fp32_accumulations_per_cycle,47.88
ars_slice,bench_fp32_accumulations_per_cycle_fanin1,32.34
ars_slice,bench_fp32_accumulations_per_cycle_fanin1_window_end_ns,4177.8
ars_slice,bench_fp32_accumulations_per_cycle_fanin1_window_start_ns,3673.8
ars_slice,bench_fp32_accumulations_per_cycle_window_end_ns,4937.4
ars_slice,bench_fp32_accumulations_per_cycle_window_start_ns,3733.2
ars_slice,cell_area_um2,9339.18
ars_slice,core_area_um2,16879.7
ars_slice,die_area_um2,16936.1
ars_slice,excepted_endpoints,96
ars_slice,exceptions,10
ars_slice,hold_slack_ns,0.006619
ars_slice,period_ns,0.9009
ars_slice,power_mw,53.671
ars_slice,setup_slack_ns,0.003126
ars_slice,synth_cells,46100
ars_slice,timed_endpoints,128128
ars_slice,wire_length_um,285067
