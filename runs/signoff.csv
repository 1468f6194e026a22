name,figure,value
gather_slice,bench_element_rate,4
gather_slice,bench_element_rate_beat0,4
gather_slice,bench_element_rate_beat1,4
gather_slice,bench_element_rate_random,3.56
gather_slice,bench_index_rate,4
gather_slice,bench_index_rate_beat0,4
gather_slice,bench_index_rate_beat1,4
gather_slice,bench_index_rate_random,3.76
gather_slice,bench_request_latency,8
gather_slice,bench_set_conflict_stalls,154
gather_slice,bench_workload_window_end_ns,1510.1
gather_slice,bench_workload_window_start_ns,796.1
gather_slice,cell_area_um2,12461.9
gather_slice,core_area_um2,25474.2
gather_slice,die_area_um2,26211.3
gather_slice,excepted_endpoints,0
gather_slice,exceptions,4
gather_slice,hold_slack_ns,0.006558
gather_slice,period_ns,0.714
gather_slice,power_mw,91.5466
gather_slice,setup_slack_ns,0.024944
gather_slice,synth_cells,74318
gather_slice,timed_endpoints,66660
gather_slice,wire_length_um,416579
gather_unit,bench_element_rate,4
gather_unit,bench_element_rate_beat0,4
gather_unit,bench_element_rate_beat1,4
gather_unit,bench_element_rate_random,3.56
gather_unit,bench_index_rate,4
gather_unit,bench_index_rate_beat0,4
gather_unit,bench_index_rate_beat1,4
gather_unit,bench_index_rate_random,3.76
gather_unit,bench_request_latency,8
gather_unit,bench_set_conflict_stalls,154
gather_unit,bench_workload_window_end_ns,1510.1
gather_unit,bench_workload_window_start_ns,796.1
gather_unit,cell_area_um2,10375.7
gather_unit,core_area_um2,148394
gather_unit,die_area_um2,150128
gather_unit,excepted_endpoints,496
gather_unit,exceptions,20
gather_unit,hold_slack_ns,0.00287
gather_unit,max_delays_ns,10.714
gather_unit,period_ns,0.714
gather_unit,power_mw,487.964
gather_unit,setup_slack_ns,0.002271
gather_unit,synth_cells,43168
gather_unit,timed_endpoints,86221
gather_unit,wire_length_um,767111
