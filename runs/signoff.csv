name,figure,value
tsf_slice,bench_event_cycles,24
tsf_slice,bench_latency_cycles,72
tsf_slice,bench_window_end_ns,94215.7
tsf_slice,bench_window_start_ns,34335.5
tsf_slice,cell_area_um2,1.30528e+06
tsf_slice,core_area_um2,3.40654e+06
tsf_slice,die_area_um2,3.52004e+06
tsf_slice,excepted_endpoints,10504
tsf_slice,exceptions,20
tsf_slice,hold_slack_ns,0.047969
tsf_slice,max_delays_ns,80.7917
tsf_slice,period_ns,8.3167
tsf_slice,power_mw,61.1102
tsf_slice,setup_slack_ns,0.864518
tsf_slice,synth_cells,57743
tsf_slice,timed_endpoints,72300
tsf_slice,wire_length_um,4.37095e+06
tsf_slice_eco,bench_event_cycles,24
tsf_slice_eco,bench_latency_cycles,72
tsf_slice_eco,bench_window_end_ns,94215.7
tsf_slice_eco,bench_window_start_ns,34335.5
tsf_slice_eco,cell_area_um2,1.23662e+06
tsf_slice_eco,core_area_um2,4.24864e+06
tsf_slice_eco,die_area_um2,4.37529e+06
tsf_slice_eco,excepted_endpoints,10500
tsf_slice_eco,exceptions,20
tsf_slice_eco,hold_slack_ns,0.060596
tsf_slice_eco,max_delays_ns,80.7917
tsf_slice_eco,period_ns,8.3167
tsf_slice_eco,power_mw,83.2899
tsf_slice_eco,setup_slack_ns,0.829007
tsf_slice_eco,synth_cells,57081
tsf_slice_eco,timed_endpoints,67450
tsf_slice_eco,wire_length_um,4.082e+06
