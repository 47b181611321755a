name,figure,value
tsf_slice,bench_flush_cycles,92
tsf_slice,bench_throughput_pct,100
tsf_slice,bench_workload_end_ns,62989.2
tsf_slice,bench_workload_start_ns,143.5
tsf_slice,cell_area_um2,505401
tsf_slice,core_area_um2,1.55668e+06
tsf_slice,die_area_um2,1.58724e+06
tsf_slice,excepted_endpoints,199
tsf_slice,exceptions,11
tsf_slice,hold_slack_ns,0.031007
tsf_slice,max_delays_ns,3.65
tsf_slice,period_ns,7.299
tsf_slice,power_mw,41.6297
tsf_slice,setup_slack_ns,0.616141
tsf_slice,synth_cells,21508
tsf_slice,timed_endpoints,27907
tsf_slice,wire_length_um,1.71677e+06
tsf_slice_160,bench_flush_cycles,92
tsf_slice_160,bench_throughput_pct,100
tsf_slice_160,bench_workload_end_ns,53941.8
tsf_slice_160,bench_workload_start_ns,135.5
tsf_slice_160,cell_area_um2,512967
tsf_slice_160,core_area_um2,1.55668e+06
tsf_slice_160,die_area_um2,1.58724e+06
tsf_slice_160,excepted_endpoints,199
tsf_slice_160,exceptions,11
tsf_slice_160,hold_slack_ns,0.107768
tsf_slice_160,max_delays_ns,3.125
tsf_slice_160,period_ns,6.25
tsf_slice_160,power_mw,48.8935
tsf_slice_160,setup_slack_ns,0.092812
tsf_slice_160,synth_cells,22651
tsf_slice_160,timed_endpoints,27907
tsf_slice_160,wire_length_um,1.80146e+06
tsf_slice_512,bench_flush_cycles,284
tsf_slice_512,bench_rev2_flush_cycles,92
tsf_slice_512,bench_rev2_throughput_pct,100
tsf_slice_512,bench_throughput_pct,100
tsf_slice_512,bench_workload_end_ns,60207.9
tsf_slice_512,bench_workload_start_ns,143.5
tsf_slice_512,cell_area_um2,616410
tsf_slice_512,core_area_um2,2.18122e+06
tsf_slice_512,die_area_um2,2.21731e+06
tsf_slice_512,excepted_endpoints,200
tsf_slice_512,exceptions,11
tsf_slice_512,hold_slack_ns,0.125263
tsf_slice_512,max_delays_ns,3.65
tsf_slice_512,period_ns,7.299
tsf_slice_512,power_mw,47.9653
tsf_slice_512,setup_slack_ns,0.115914
tsf_slice_512,synth_cells,26606
tsf_slice_512,timed_endpoints,34412
tsf_slice_512,wire_length_um,2.19682e+06
tsf_slice_lp,bench_flush_cycles,92
tsf_slice_lp,bench_throughput_pct,100
tsf_slice_lp,bench_workload_end_ns,62989.2
tsf_slice_lp,bench_workload_start_ns,143.5
tsf_slice_lp,cell_area_um2,501357
tsf_slice_lp,core_area_um2,1.55668e+06
tsf_slice_lp,die_area_um2,1.58724e+06
tsf_slice_lp,excepted_endpoints,202
tsf_slice_lp,exceptions,11
tsf_slice_lp,hold_slack_ns,0.092874
tsf_slice_lp,max_delays_ns,3.65
tsf_slice_lp,period_ns,7.299
tsf_slice_lp,power_mw,37.3931
tsf_slice_lp,setup_slack_ns,0.453041
tsf_slice_lp,synth_cells,21275
tsf_slice_lp,timed_endpoints,28222
tsf_slice_lp,wire_length_um,1.80785e+06
tsf_top,bench_flush_cycles,92
tsf_top,bench_throughput_pct,100
tsf_top,bench_workload_end_ns,62989.2
tsf_top,bench_workload_start_ns,143.5
tsf_top,cell_area_um2,314125
tsf_top,core_area_um2,7.60451e+06
tsf_top,die_area_um2,7.99576e+06
tsf_top,excepted_endpoints,909
tsf_top,exceptions,23
tsf_top,hold_slack_ns,0.022571
tsf_top,max_delays_ns,30.949
tsf_top,period_ns,7.299
tsf_top,power_mw,182.784
tsf_top,setup_slack_ns,0.774768
tsf_top,synth_cells,9077
tsf_top,timed_endpoints,21179
tsf_top,wire_length_um,1.69933e+06
tsf_top_160,bench_flush_cycles,92
tsf_top_160,bench_throughput_pct,100
tsf_top_160,bench_workload_end_ns,53941.8
tsf_top_160,bench_workload_start_ns,135.5
tsf_top_160,cell_area_um2,318453
tsf_top_160,core_area_um2,7.60451e+06
tsf_top_160,die_area_um2,7.99576e+06
tsf_top_160,excepted_endpoints,909
tsf_top_160,exceptions,23
tsf_top_160,hold_slack_ns,0.083246
tsf_top_160,max_delays_ns,29.375
tsf_top_160,period_ns,6.25
tsf_top_160,power_mw,214.392
tsf_top_160,setup_slack_ns,0.501672
tsf_top_160,synth_cells,9085
tsf_top_160,timed_endpoints,21179
tsf_top_160,wire_length_um,1.74213e+06
tsf_top_512,bench_flush_cycles,284
tsf_top_512,bench_rev2_flush_cycles,92
tsf_top_512,bench_rev2_throughput_pct,100
tsf_top_512,bench_throughput_pct,100
tsf_top_512,bench_workload_end_ns,60207.9
tsf_top_512,bench_workload_start_ns,143.5
tsf_top_512,cell_area_um2,326008
tsf_top_512,core_area_um2,1.03373e+07
tsf_top_512,die_area_um2,1.07924e+07
tsf_top_512,excepted_endpoints,909
tsf_top_512,exceptions,23
tsf_top_512,hold_slack_ns,0.092229
tsf_top_512,max_delays_ns,30.949
tsf_top_512,period_ns,7.299
tsf_top_512,power_mw,210.08
tsf_top_512,setup_slack_ns,0.676003
tsf_top_512,synth_cells,9074
tsf_top_512,timed_endpoints,21243
tsf_top_512,wire_length_um,1.92202e+06
tsf_top_eco1,bench_flush_cycles,92
tsf_top_eco1,bench_throughput_pct,100
tsf_top_eco1,bench_workload_end_ns,62989.2
tsf_top_eco1,bench_workload_start_ns,143.5
tsf_top_eco1,cell_area_um2,314125
tsf_top_eco1,core_area_um2,7.60451e+06
tsf_top_eco1,die_area_um2,7.99576e+06
tsf_top_eco1,excepted_endpoints,909
tsf_top_eco1,exceptions,23
tsf_top_eco1,hold_slack_ns,0.021809
tsf_top_eco1,max_delays_ns,30.949
tsf_top_eco1,period_ns,7.299
tsf_top_eco1,power_mw,182.785
tsf_top_eco1,setup_slack_ns,0.774742
tsf_top_eco1,synth_cells,8981
tsf_top_eco1,timed_endpoints,21179
tsf_top_eco1,wire_length_um,1.70228e+06
tsf_top_lp,bench_flush_cycles,92
tsf_top_lp,bench_throughput_pct,100
tsf_top_lp,bench_workload_end_ns,62989.2
tsf_top_lp,bench_workload_start_ns,143.5
tsf_top_lp,cell_area_um2,318367
tsf_top_lp,core_area_um2,7.60451e+06
tsf_top_lp,die_area_um2,7.99576e+06
tsf_top_lp,excepted_endpoints,921
tsf_top_lp,exceptions,23
tsf_top_lp,hold_slack_ns,0.101052
tsf_top_lp,max_delays_ns,30.949
tsf_top_lp,period_ns,7.299
tsf_top_lp,power_mw,163.627
tsf_top_lp,setup_slack_ns,0.824461
tsf_top_lp,synth_cells,8832
tsf_top_lp,timed_endpoints,21242
tsf_top_lp,wire_length_um,1.70276e+06
