name,figure,value
voq_slice,bench_dequeue_latency,5
voq_slice,bench_flush_cycles,43
voq_slice,cell_area_um2,2222.56
voq_slice,core_area_um2,6613.49
voq_slice,die_area_um2,6969.47
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.009212
voq_slice,period_ns,1.1111
voq_slice,power_mw,44.2305
voq_slice,setup_slack_ns,0.063215
voq_slice,synth_cells,12482
voq_slice,timed_endpoints,12010
voq_slice,wire_length_um,108267
