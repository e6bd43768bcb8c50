name,figure,value
voq_slice,bench_dequeue_latency,5
voq_slice,bench_flush_cycles,43
voq_slice,cell_area_um2,2237.58
voq_slice,core_area_um2,6772.58
voq_slice,die_area_um2,7132.77
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.009393
voq_slice,period_ns,1.1111
voq_slice,power_mw,44.2089
voq_slice,setup_slack_ns,0.04384
voq_slice,synth_cells,12496
voq_slice,timed_endpoints,12010
voq_slice,wire_length_um,105472
voq_slice_eco1,bench_dequeue_latency,5
voq_slice_eco1,bench_flush_cycles,43
voq_slice_eco1,cell_area_um2,2248.97
voq_slice_eco1,core_area_um2,6772.58
voq_slice_eco1,die_area_um2,7132.77
voq_slice_eco1,eco_cells,188
voq_slice_eco1,eco_flops,12
voq_slice_eco1,eco_net_cells,81
voq_slice_eco1,excepted_endpoints,0
voq_slice_eco1,exceptions,2
voq_slice_eco1,hold_slack_ns,0.009392
voq_slice_eco1,period_ns,1.1111
voq_slice_eco1,power_mw,44.2302
voq_slice_eco1,setup_slack_ns,0.043958
voq_slice_eco1,synth_cells,12428
voq_slice_eco1,timed_endpoints,12058
voq_slice_eco1,wire_length_um,106572
voq_top,bench_dequeue_latency,5
voq_top,bench_flush_cycles,43
voq_top,cell_area_um2,1974.61
voq_top,core_area_um2,78614.8
voq_top,die_area_um2,78614.8
voq_top,excepted_endpoints,1048
voq_top,exceptions,13
voq_top,hold_slack_ns,0.007183
voq_top,max_delays_ns,15.1111
voq_top,period_ns,1.1111
voq_top,power_mw,364.931
voq_top,setup_slack_ns,0.120941
voq_top,synth_cells,7173
voq_top,timed_endpoints,12675
voq_top,wire_length_um,512758
voq_top_eco1,bench_dequeue_latency,5
voq_top_eco1,bench_flush_cycles,43
voq_top_eco1,cell_area_um2,1974.61
voq_top_eco1,core_area_um2,78614.8
voq_top_eco1,die_area_um2,78614.8
voq_top_eco1,excepted_endpoints,1048
voq_top_eco1,exceptions,13
voq_top_eco1,hold_slack_ns,0.007183
voq_top_eco1,max_delays_ns,15.1111
voq_top_eco1,period_ns,1.1111
voq_top_eco1,power_mw,365.101
voq_top_eco1,setup_slack_ns,0.120941
voq_top_eco1,synth_cells,7173
voq_top_eco1,timed_endpoints,12675
voq_top_eco1,wire_length_um,512758
