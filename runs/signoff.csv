name,figure,value
ibdfe,bench_block_cycles,7205
ibdfe,bench_latency_cycles,7208
ibdfe,bench_window_from_ns,7441.9
ibdfe,bench_window_to_ns,27781.6
ibdfe,cell_area_um2,10757.6
ibdfe,core_area_um2,25194.2
ibdfe,die_area_um2,26901.8
ibdfe,excepted_endpoints,486
ibdfe,exceptions,9
ibdfe,hold_slack_ns,0.003784
ibdfe,max_delays_ns,0.941
ibdfe,period_ns,0.941
ibdfe,power_mw,60.0933
ibdfe,setup_slack_ns,0.020367
ibdfe,synth_cells,79427
ibdfe,timed_endpoints,31736
ibdfe,wire_length_um,382696
