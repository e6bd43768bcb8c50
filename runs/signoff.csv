name,figure,value
voq_slice,bench_dequeue_latency,5
voq_slice,bench_flush_cycles,43
voq_slice,cell_area_um2,2189.78
voq_slice,core_area_um2,6772.58
voq_slice,die_area_um2,7132.77
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.012841
voq_slice,period_ns,1.1111
voq_slice,power_mw,16.1405
voq_slice,setup_slack_ns,0.053462
voq_slice,synth_cells,12332
voq_slice,timed_endpoints,12058
voq_slice,wire_length_um,105263
voq_slice_eco1,bench_dequeue_latency,5
voq_slice_eco1,bench_flush_cycles,43
voq_slice_eco1,cell_area_um2,2200.03
voq_slice_eco1,core_area_um2,6772.58
voq_slice_eco1,die_area_um2,7132.77
voq_slice_eco1,eco_cells,176
voq_slice_eco1,eco_flops,12
voq_slice_eco1,eco_net_cells,69
voq_slice_eco1,excepted_endpoints,0
voq_slice_eco1,exceptions,2
voq_slice_eco1,hold_slack_ns,0.012862
voq_slice_eco1,period_ns,1.1111
voq_slice_eco1,power_mw,16.1606
voq_slice_eco1,setup_slack_ns,0.04766
voq_slice_eco1,synth_cells,12394
voq_slice_eco1,timed_endpoints,12106
voq_slice_eco1,wire_length_um,106069
voq_slice_eco2,bench_dequeue_latency,5
voq_slice_eco2,bench_flush_cycles,43
voq_slice_eco2,cell_area_um2,2200.03
voq_slice_eco2,core_area_um2,6772.58
voq_slice_eco2,die_area_um2,7132.77
voq_slice_eco2,eco_cells,0
voq_slice_eco2,eco_flops,1
voq_slice_eco2,excepted_endpoints,0
voq_slice_eco2,exceptions,2
voq_slice_eco2,hold_slack_ns,0.012862
voq_slice_eco2,period_ns,1.1111
voq_slice_eco2,power_mw,16.1608
voq_slice_eco2,setup_slack_ns,0.047713
voq_slice_eco2,synth_cells,12560
voq_slice_eco2,timed_endpoints,12108
voq_slice_eco2,wire_length_um,106424
voq_top,bench_dequeue_latency,5
voq_top,bench_flush_cycles,43
voq_top,cell_area_um2,2457.47
voq_top,core_area_um2,78614.8
voq_top,die_area_um2,78614.8
voq_top,excepted_endpoints,1048
voq_top,exceptions,13
voq_top,hold_slack_ns,0.006091
voq_top,max_delays_ns,15.1111
voq_top,period_ns,1.1111
voq_top,power_mw,143.42
voq_top,setup_slack_ns,0.111793
voq_top,synth_cells,7173
voq_top,timed_endpoints,12707
voq_top,wire_length_um,537286
voq_top_eco1,bench_dequeue_latency,5
voq_top_eco1,bench_flush_cycles,43
voq_top_eco1,cell_area_um2,2457.47
voq_top_eco1,core_area_um2,78614.8
voq_top_eco1,die_area_um2,78614.8
voq_top_eco1,excepted_endpoints,1048
voq_top_eco1,exceptions,13
voq_top_eco1,hold_slack_ns,0.006091
voq_top_eco1,max_delays_ns,15.1111
voq_top_eco1,period_ns,1.1111
voq_top_eco1,power_mw,143.581
voq_top_eco1,setup_slack_ns,0.111793
voq_top_eco1,synth_cells,7173
voq_top_eco1,timed_endpoints,12707
voq_top_eco1,wire_length_um,537286
voq_top_eco2,bench_dequeue_latency,5
voq_top_eco2,bench_flush_cycles,43
voq_top_eco2,cell_area_um2,2457.47
voq_top_eco2,core_area_um2,78614.8
voq_top_eco2,die_area_um2,78614.8
voq_top_eco2,excepted_endpoints,1048
voq_top_eco2,exceptions,13
voq_top_eco2,hold_slack_ns,0.006091
voq_top_eco2,max_delays_ns,15.1111
voq_top_eco2,period_ns,1.1111
voq_top_eco2,power_mw,143.582
voq_top_eco2,setup_slack_ns,0.111793
voq_top_eco2,synth_cells,7173
voq_top_eco2,timed_endpoints,12707
voq_top_eco2,wire_length_um,537286
