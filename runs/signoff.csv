name,figure,value
voq_slice,bench_dequeue_latency,5
voq_slice,bench_flush_cycles,43
voq_slice,cell_area_um2,2200.81
voq_slice,core_area_um2,6772.58
voq_slice,die_area_um2,7132.77
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.007548
voq_slice,period_ns,1.1111
voq_slice,power_mw,16.0664
voq_slice,setup_slack_ns,0.064815
voq_slice,synth_cells,12381
voq_slice,timed_endpoints,12066
voq_slice,wire_length_um,108595
voq_slice_eco1,bench_dequeue_latency,5
voq_slice_eco1,bench_flush_cycles,43
voq_slice_eco1,cell_area_um2,2210.46
voq_slice_eco1,core_area_um2,6772.58
voq_slice_eco1,die_area_um2,7132.77
voq_slice_eco1,eco_cells,170
voq_slice_eco1,eco_flops,12
voq_slice_eco1,eco_net_cells,66
voq_slice_eco1,excepted_endpoints,0
voq_slice_eco1,exceptions,2
voq_slice_eco1,hold_slack_ns,0.007855
voq_slice_eco1,period_ns,1.1111
voq_slice_eco1,power_mw,16.0848
voq_slice_eco1,setup_slack_ns,0.064546
voq_slice_eco1,synth_cells,12408
voq_slice_eco1,timed_endpoints,12114
voq_slice_eco1,wire_length_um,109021
voq_slice_eco2,bench_dequeue_latency,5
voq_slice_eco2,bench_flush_cycles,43
voq_slice_eco2,cell_area_um2,2210.46
voq_slice_eco2,core_area_um2,6772.58
voq_slice_eco2,die_area_um2,7132.77
voq_slice_eco2,eco_cells,0
voq_slice_eco2,eco_flops,1
voq_slice_eco2,excepted_endpoints,0
voq_slice_eco2,exceptions,2
voq_slice_eco2,hold_slack_ns,0.007843
voq_slice_eco2,period_ns,1.1111
voq_slice_eco2,power_mw,16.085
voq_slice_eco2,setup_slack_ns,0.06453
voq_slice_eco2,synth_cells,12374
voq_slice_eco2,timed_endpoints,12116
voq_slice_eco2,wire_length_um,109321
voq_slice_g1000,bench_dequeue_latency,5
voq_slice_g1000,bench_flush_cycles,43
voq_slice_g1000,cell_area_um2,2254.1
voq_slice_g1000,core_area_um2,6772.58
voq_slice_g1000,die_area_um2,7132.77
voq_slice_g1000,excepted_endpoints,0
voq_slice_g1000,exceptions,2
voq_slice_g1000,hold_slack_ns,0.012031
voq_slice_g1000,period_ns,1
voq_slice_g1000,power_mw,16.5517
voq_slice_g1000,setup_slack_ns,0.067431
voq_slice_g1000,synth_cells,13049
voq_slice_g1000,timed_endpoints,12118
voq_slice_g1000,wire_length_um,109797
voq_top,bench_dequeue_latency,5
voq_top,bench_flush_cycles,43
voq_top,cell_area_um2,2489.74
voq_top,core_area_um2,78614.8
voq_top,die_area_um2,78614.8
voq_top,excepted_endpoints,1064
voq_top,exceptions,13
voq_top,hold_slack_ns,0.00659
voq_top,max_delays_ns,15.1111
voq_top,period_ns,1.1111
voq_top,power_mw,143.088
voq_top,setup_slack_ns,0.124953
voq_top,synth_cells,7178
voq_top,timed_endpoints,12739
voq_top,wire_length_um,559572
voq_top_eco1,bench_dequeue_latency,5
voq_top_eco1,bench_flush_cycles,43
voq_top_eco1,cell_area_um2,2489.74
voq_top_eco1,core_area_um2,78614.8
voq_top_eco1,die_area_um2,78614.8
voq_top_eco1,excepted_endpoints,1064
voq_top_eco1,exceptions,13
voq_top_eco1,hold_slack_ns,0.00659
voq_top_eco1,max_delays_ns,15.1111
voq_top_eco1,period_ns,1.1111
voq_top_eco1,power_mw,143.235
voq_top_eco1,setup_slack_ns,0.124953
voq_top_eco1,synth_cells,7178
voq_top_eco1,timed_endpoints,12739
voq_top_eco1,wire_length_um,559572
voq_top_eco2,bench_dequeue_latency,5
voq_top_eco2,bench_flush_cycles,43
voq_top_eco2,cell_area_um2,2489.74
voq_top_eco2,core_area_um2,78614.8
voq_top_eco2,die_area_um2,78614.8
voq_top_eco2,excepted_endpoints,1064
voq_top_eco2,exceptions,13
voq_top_eco2,hold_slack_ns,0.00659
voq_top_eco2,max_delays_ns,15.1111
voq_top_eco2,period_ns,1.1111
voq_top_eco2,power_mw,143.237
voq_top_eco2,setup_slack_ns,0.124953
voq_top_eco2,synth_cells,7178
voq_top_eco2,timed_endpoints,12739
voq_top_eco2,wire_length_um,559572
voq_top_g1000,bench_dequeue_latency,5
voq_top_g1000,bench_flush_cycles,43
voq_top_g1000,cell_area_um2,2576.45
voq_top_g1000,core_area_um2,78614.8
voq_top_g1000,die_area_um2,78614.8
voq_top_g1000,excepted_endpoints,1064
voq_top_g1000,exceptions,13
voq_top_g1000,hold_slack_ns,0.014114
voq_top_g1000,max_delays_ns,15
voq_top_g1000,period_ns,1
voq_top_g1000,power_mw,148.375
voq_top_g1000,setup_slack_ns,0.103155
voq_top_g1000,synth_cells,7551
voq_top_g1000,timed_endpoints,12739
voq_top_g1000,wire_length_um,553093
