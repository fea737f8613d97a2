name,figure,value
htm_bank,bench_requests_per_cycle,1.983
htm_bank,bench_uncontended_latency_cycles,10
htm_bank,bench_workload_window_end_ns,5308.4
htm_bank,bench_workload_window_start_ns,1975.4
htm_bank,cell_area_um2,3399.76
htm_bank,core_area_um2,13604.9
htm_bank,die_area_um2,14113.4
htm_bank,excepted_endpoints,0
htm_bank,exceptions,4
htm_bank,hold_slack_ns,0.009633
htm_bank,period_ns,1.111
htm_bank,power_mw,37.3024
htm_bank,setup_slack_ns,0.010738
htm_bank,synth_cells,19602
htm_bank,timed_endpoints,15400
htm_bank,wire_length_um,219244
