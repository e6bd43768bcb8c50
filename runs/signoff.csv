name,figure,value
voq_slice,bench_dequeue_latency,5
voq_slice,bench_flush_cycles,43
voq_slice,cell_area_um2,2201.67
voq_slice,core_area_um2,6772.58
voq_slice,die_area_um2,7132.77
voq_slice,excepted_endpoints,0
voq_slice,exceptions,2
voq_slice,hold_slack_ns,0.01379
voq_slice,period_ns,1.1111
voq_slice,power_mw,16.1315
voq_slice,setup_slack_ns,0.051605
voq_slice,synth_cells,12251
voq_slice,timed_endpoints,12058
voq_slice,wire_length_um,106080
voq_slice_eco1,bench_dequeue_latency,5
voq_slice_eco1,bench_flush_cycles,43
voq_slice_eco1,cell_area_um2,2213.32
voq_slice_eco1,core_area_um2,6772.58
voq_slice_eco1,die_area_um2,7132.77
voq_slice_eco1,eco_cells,197
voq_slice_eco1,eco_flops,12
voq_slice_eco1,eco_net_cells,93
voq_slice_eco1,excepted_endpoints,0
voq_slice_eco1,exceptions,2
voq_slice_eco1,hold_slack_ns,0.013998
voq_slice_eco1,period_ns,1.1111
voq_slice_eco1,power_mw,16.1531
voq_slice_eco1,setup_slack_ns,0.050003
voq_slice_eco1,synth_cells,12322
voq_slice_eco1,timed_endpoints,12106
voq_slice_eco1,wire_length_um,107062
voq_slice_eco2,bench_dequeue_latency,5
voq_slice_eco2,bench_flush_cycles,43
voq_slice_eco2,cell_area_um2,2213.32
voq_slice_eco2,core_area_um2,6772.58
voq_slice_eco2,die_area_um2,7132.77
voq_slice_eco2,eco_cells,0
voq_slice_eco2,eco_flops,1
voq_slice_eco2,excepted_endpoints,0
voq_slice_eco2,exceptions,2
voq_slice_eco2,hold_slack_ns,0.014043
voq_slice_eco2,period_ns,1.1111
voq_slice_eco2,power_mw,16.1535
voq_slice_eco2,setup_slack_ns,0.050274
voq_slice_eco2,synth_cells,12341
voq_slice_eco2,timed_endpoints,12108
voq_slice_eco2,wire_length_um,107344
voq_slice_g1000,bench_dequeue_latency,5
voq_slice_g1000,bench_flush_cycles,43
voq_slice_g1000,cell_area_um2,2251.31
voq_slice_g1000,core_area_um2,6772.58
voq_slice_g1000,die_area_um2,7132.77
voq_slice_g1000,excepted_endpoints,0
voq_slice_g1000,exceptions,2
voq_slice_g1000,hold_slack_ns,0.011831
voq_slice_g1000,period_ns,1
voq_slice_g1000,power_mw,16.5326
voq_slice_g1000,setup_slack_ns,0.062946
voq_slice_g1000,synth_cells,13015
voq_slice_g1000,timed_endpoints,12110
voq_slice_g1000,wire_length_um,107167
voq_top,bench_dequeue_latency,5
voq_top,bench_flush_cycles,43
voq_top,cell_area_um2,2467.04
voq_top,core_area_um2,78614.8
voq_top,die_area_um2,78614.8
voq_top,excepted_endpoints,1064
voq_top,exceptions,13
voq_top,hold_slack_ns,0.003603
voq_top,max_delays_ns,15.1111
voq_top,period_ns,1.1111
voq_top,power_mw,143.462
voq_top,setup_slack_ns,0.178516
voq_top,synth_cells,7178
voq_top,timed_endpoints,12739
voq_top,wire_length_um,568403
voq_top_eco1,bench_dequeue_latency,5
voq_top_eco1,bench_flush_cycles,43
voq_top_eco1,cell_area_um2,2467.04
voq_top_eco1,core_area_um2,78614.8
voq_top_eco1,die_area_um2,78614.8
voq_top_eco1,excepted_endpoints,1064
voq_top_eco1,exceptions,13
voq_top_eco1,hold_slack_ns,0.003603
voq_top_eco1,max_delays_ns,15.1111
voq_top_eco1,period_ns,1.1111
voq_top_eco1,power_mw,143.634
voq_top_eco1,setup_slack_ns,0.178516
voq_top_eco1,synth_cells,7178
voq_top_eco1,timed_endpoints,12739
voq_top_eco1,wire_length_um,568403
voq_top_eco2,bench_dequeue_latency,5
voq_top_eco2,bench_flush_cycles,43
voq_top_eco2,cell_area_um2,2467.04
voq_top_eco2,core_area_um2,78614.8
voq_top_eco2,die_area_um2,78614.8
voq_top_eco2,excepted_endpoints,1064
voq_top_eco2,exceptions,13
voq_top_eco2,hold_slack_ns,0.003603
voq_top_eco2,max_delays_ns,15.1111
voq_top_eco2,period_ns,1.1111
voq_top_eco2,power_mw,143.637
voq_top_eco2,setup_slack_ns,0.178516
voq_top_eco2,synth_cells,7178
voq_top_eco2,timed_endpoints,12739
voq_top_eco2,wire_length_um,568403
voq_top_g1000,bench_dequeue_latency,5
voq_top_g1000,bench_flush_cycles,43
voq_top_g1000,cell_area_um2,2537.71
voq_top_g1000,core_area_um2,78614.8
voq_top_g1000,die_area_um2,78614.8
voq_top_g1000,excepted_endpoints,1064
voq_top_g1000,exceptions,13
voq_top_g1000,hold_slack_ns,0.014089
voq_top_g1000,max_delays_ns,15
voq_top_g1000,period_ns,1
voq_top_g1000,power_mw,147.899
voq_top_g1000,setup_slack_ns,0.07973
voq_top_g1000,synth_cells,7551
voq_top_g1000,timed_endpoints,12739
voq_top_g1000,wire_length_um,557461
