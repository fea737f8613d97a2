name,figure,value
htm_bank,bench_requests_per_cycle,1.987
htm_bank,bench_uncontended_latency_cycles,11
htm_bank,bench_workload_window_end_ns,5309.5
htm_bank,bench_workload_window_start_ns,1976.5
htm_bank,cell_area_um2,3448.9
htm_bank,core_area_um2,13604.9
htm_bank,die_area_um2,14113.4
htm_bank,excepted_endpoints,0
htm_bank,exceptions,4
htm_bank,hold_slack_ns,0.008413
htm_bank,period_ns,1.111
htm_bank,power_mw,37.0105
htm_bank,setup_slack_ns,0.012025
htm_bank,synth_cells,20294
htm_bank,timed_endpoints,15400
htm_bank,wire_length_um,218275
htm_home,bench_requests_per_cycle,1.985
htm_home,bench_uncontended_latency_cycles,11
htm_home,bench_workload_window_end_ns,5309.5
htm_home,bench_workload_window_start_ns,1976.5
htm_home,cell_area_um2,9564.28
htm_home,core_area_um2,198223
htm_home,die_area_um2,200269
htm_home,excepted_endpoints,408
htm_home,exceptions,21
htm_home,hold_slack_ns,0.005938
htm_home,max_delays_ns,16.111
htm_home,period_ns,1.111
htm_home,power_mw,315.464
htm_home,setup_slack_ns,-0.035243
htm_home,synth_cells,35296
htm_home,timed_endpoints,38190
htm_home,wire_length_um,1.42898e+06
