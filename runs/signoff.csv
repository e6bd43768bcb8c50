name,figure,value
voq_slice,bench_dequeue_latency,5
voq_slice,bench_flush_cycles,43
voq_slice,cell_area_um2,2189.42
voq_slice,core_area_um2,6772.58
voq_slice,die_area_um2,7132.77
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.005083
voq_slice,period_ns,1.1111
voq_slice,power_mw,16.0157
voq_slice,setup_slack_ns,0.053747
voq_slice,synth_cells,12549
voq_slice,timed_endpoints,12034
voq_slice,wire_length_um,111288
voq_slice_eco1,bench_dequeue_latency,5
voq_slice_eco1,bench_flush_cycles,43
voq_slice_eco1,cell_area_um2,2198.49
voq_slice_eco1,core_area_um2,6772.58
voq_slice_eco1,die_area_um2,7132.77
voq_slice_eco1,eco_cells,159
voq_slice_eco1,eco_flops,12
voq_slice_eco1,eco_net_cells,58
voq_slice_eco1,excepted_endpoints,0
voq_slice_eco1,exceptions,2
voq_slice_eco1,hold_slack_ns,0.005061
voq_slice_eco1,period_ns,1.1111
voq_slice_eco1,power_mw,16.0352
voq_slice_eco1,setup_slack_ns,0.053382
voq_slice_eco1,synth_cells,12590
voq_slice_eco1,timed_endpoints,12082
voq_slice_eco1,wire_length_um,112171
voq_top,bench_dequeue_latency,5
voq_top,bench_flush_cycles,43
voq_top,cell_area_um2,2010.14
voq_top,core_area_um2,78614.8
voq_top,die_area_um2,78614.8
voq_top,excepted_endpoints,1048
voq_top,exceptions,13
voq_top,hold_slack_ns,0.006573
voq_top,max_delays_ns,15.1111
voq_top,period_ns,1.1111
voq_top,power_mw,139.686
voq_top,setup_slack_ns,0.155824
voq_top,synth_cells,7173
voq_top,timed_endpoints,12675
voq_top,wire_length_um,526123
voq_top_eco1,bench_dequeue_latency,5
voq_top_eco1,bench_flush_cycles,43
voq_top_eco1,cell_area_um2,2010.14
voq_top_eco1,core_area_um2,78614.8
voq_top_eco1,die_area_um2,78614.8
voq_top_eco1,excepted_endpoints,1048
voq_top_eco1,exceptions,13
voq_top_eco1,hold_slack_ns,0.006573
voq_top_eco1,max_delays_ns,15.1111
voq_top_eco1,period_ns,1.1111
voq_top_eco1,power_mw,139.842
voq_top_eco1,setup_slack_ns,0.155824
voq_top_eco1,synth_cells,7173
voq_top_eco1,timed_endpoints,12675
voq_top_eco1,wire_length_um,526123
