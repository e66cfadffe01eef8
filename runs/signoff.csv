name,figure,value
ibdfe,bench_block_cycles,7205
ibdfe,bench_latency_cycles,7208
ibdfe,bench_window_from_ns,7441
ibdfe,bench_window_to_ns,27780.7
ibdfe,cell_area_um2,10749.1
ibdfe,core_area_um2,25194.2
ibdfe,die_area_um2,26901.8
ibdfe,excepted_endpoints,486
ibdfe,exceptions,9
ibdfe,hold_slack_ns,0.010253
ibdfe,max_delays_ns,0.941
ibdfe,period_ns,0.941
ibdfe,power_mw,60.3765
ibdfe,setup_slack_ns,0.00341
ibdfe,synth_cells,78823
ibdfe,timed_endpoints,31736
ibdfe,wire_length_um,393243
