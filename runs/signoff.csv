name,figure,value
tsf_slice,bench_event_cycles,24
tsf_slice,bench_latency_cycles,72
tsf_slice,bench_window_end_ns,94215.7
tsf_slice,bench_window_start_ns,34335.5
tsf_slice,cell_area_um2,1.23662e+06
tsf_slice,core_area_um2,4.24864e+06
tsf_slice,die_area_um2,4.37529e+06
tsf_slice,excepted_endpoints,10500
tsf_slice,exceptions,20
tsf_slice,hold_slack_ns,0.060595
tsf_slice,max_delays_ns,80.7917
tsf_slice,period_ns,8.3167
tsf_slice,power_mw,83.2891
tsf_slice,setup_slack_ns,0.828989
tsf_slice,synth_cells,57414
tsf_slice,timed_endpoints,67450
tsf_slice,wire_length_um,4.08015e+06
