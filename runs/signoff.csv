name,figure,value
tsf_slice,bench_flush_cycles,92
tsf_slice,bench_throughput_pct,100
tsf_slice,bench_workload_end_ns,62989.2
tsf_slice,bench_workload_start_ns,143.5
tsf_slice,cell_area_um2,487076
tsf_slice,core_area_um2,1.55668e+06
tsf_slice,die_area_um2,1.58724e+06
tsf_slice,excepted_endpoints,199
tsf_slice,exceptions,11
tsf_slice,hold_slack_ns,0.034409
tsf_slice,max_delays_ns,3.65
tsf_slice,period_ns,7.299
tsf_slice,power_mw,43.203
tsf_slice,setup_slack_ns,0.880996
tsf_slice,synth_cells,21901
tsf_slice,timed_endpoints,28065
tsf_slice,wire_length_um,1.70175e+06
