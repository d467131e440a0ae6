name,figure,value
tsc_slice,bench_cycles,20000
tsc_slice,bench_ops_per_cycle,0.838
tsc_slice,cell_area_um2,3183.65
tsc_slice,core_area_um2,9152.89
tsc_slice,die_area_um2,9710.72
tsc_slice,excepted_endpoints,4
tsc_slice,exceptions,8
tsc_slice,hold_slack_ns,0.005178
tsc_slice,max_delays_ns,0.5
tsc_slice,period_ns,1.111
tsc_slice,power_mw,24.3936
tsc_slice,setup_slack_ns,0.019031
tsc_slice,synth_cells,16066
tsc_slice,timed_endpoints,13712
tsc_slice,wire_length_um,147908
tsc_top,bench_cycles,20000
tsc_top,bench_ops_per_cycle,3.772
tsc_top,bench_pop_latency_cycles,9
tsc_top,cell_area_um2,11552.7
tsc_top,core_area_um2,133810
tsc_top,die_area_um2,134649
tsc_top,excepted_endpoints,40
tsc_top,exceptions,8
tsc_top,hold_slack_ns,0.009128
tsc_top,max_delays_ns,0.555
tsc_top,period_ns,1.111
tsc_top,power_mw,222.261
tsc_top,setup_slack_ns,0.051671
tsc_top,synth_cells,33806
tsc_top,timed_endpoints,46764
tsc_top,wire_length_um,1.27855e+06
tsc_top_enable_guard,bench_cycles,20000
tsc_top_enable_guard,bench_ops_per_cycle,3.772
tsc_top_enable_guard,bench_pop_latency_cycles,9
tsc_top_enable_guard,cell_area_um2,11762.8
tsc_top_enable_guard,core_area_um2,133810
tsc_top_enable_guard,die_area_um2,134649
tsc_top_enable_guard,excepted_endpoints,40
tsc_top_enable_guard,exceptions,8
tsc_top_enable_guard,hold_slack_ns,0.008043
tsc_top_enable_guard,max_delays_ns,0.555
tsc_top_enable_guard,period_ns,1.111
tsc_top_enable_guard,power_mw,263.188
tsc_top_enable_guard,setup_slack_ns,0.071914
tsc_top_enable_guard,synth_cells,33980
tsc_top_enable_guard,timed_endpoints,46708
tsc_top_enable_guard,wire_length_um,1.27795e+06
tsc_top_readback,bench_cycles,20000
tsc_top_readback,bench_ops_per_cycle,3.772
tsc_top_readback,bench_pop_latency_cycles,9
tsc_top_readback,cell_area_um2,11484.9
tsc_top_readback,core_area_um2,133810
tsc_top_readback,die_area_um2,134649
tsc_top_readback,excepted_endpoints,40
tsc_top_readback,exceptions,8
tsc_top_readback,hold_slack_ns,0.006778
tsc_top_readback,max_delays_ns,0.555
tsc_top_readback,period_ns,1.111
tsc_top_readback,power_mw,262.27
tsc_top_readback,setup_slack_ns,0.087802
tsc_top_readback,synth_cells,33914
tsc_top_readback,timed_endpoints,46708
tsc_top_readback,wire_length_um,1.26777e+06
