name,figure,value
tsc_slice,bench_cycles,20000
tsc_slice,bench_ops_per_cycle,3.772
tsc_slice,bench_pop_latency_cycles,9
tsc_slice,cell_area_um2,3196.33
tsc_slice,core_area_um2,9152.89
tsc_slice,die_area_um2,9710.72
tsc_slice,excepted_endpoints,4
tsc_slice,exceptions,8
tsc_slice,hold_slack_ns,0.00479
tsc_slice,max_delays_ns,0.5
tsc_slice,period_ns,1.111
tsc_slice,power_mw,27.6134
tsc_slice,setup_slack_ns,0.01501
tsc_slice,synth_cells,16529
tsc_slice,timed_endpoints,13700
tsc_slice,wire_length_um,147553
