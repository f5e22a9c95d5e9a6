name,figure,value
umq_slice,bench_match_latency_cycles,9
umq_slice,bench_slice_insert_cycles,4
umq_slice,bench_slice_match_cycles,4
umq_slice,cell_area_um2,4716.6
umq_slice,core_area_um2,17444.4
umq_slice,die_area_um2,18027.8
umq_slice,excepted_endpoints,0
umq_slice,exceptions,2
umq_slice,hold_slack_ns,0.001308
umq_slice,period_ns,1.111
umq_slice,power_mw,49.8819
umq_slice,setup_slack_ns,0.010332
umq_slice,synth_cells,28062
umq_slice,timed_endpoints,24740
umq_slice,wire_length_um,260950
umq_slice_eco,bench_burst_link_stall_cycles,501
umq_slice_eco,bench_burst_search_wait_cycles,376
umq_slice_eco,bench_match_latency_cycles,13
umq_slice_eco,bench_slice_insert_cycles,4
umq_slice_eco,bench_slice_match_cycles,4
umq_slice_eco,cell_area_um2,4730.69
umq_slice_eco,core_area_um2,17444.4
umq_slice_eco,die_area_um2,18027.8
umq_slice_eco,eco_cells,190
umq_slice_eco,excepted_endpoints,0
umq_slice_eco,exceptions,2
umq_slice_eco,hold_slack_ns,0.001327
umq_slice_eco,period_ns,1.111
umq_slice_eco,power_mw,49.8145
umq_slice_eco,setup_slack_ns,0.009753
umq_slice_eco,synth_cells,28119
umq_slice_eco,timed_endpoints,24800
umq_slice_eco,wire_length_um,262674
umq_top,bench_match_latency_cycles,9
umq_top,bench_slice_insert_cycles,4
umq_top,bench_slice_match_cycles,4
umq_top,cell_area_um2,1714.36
umq_top,core_area_um2,100384
umq_top,die_area_um2,103170
umq_top,excepted_endpoints,6924
umq_top,exceptions,18
umq_top,hold_slack_ns,0.008073
umq_top,max_delays_ns,1.111
umq_top,period_ns,1.111
umq_top,power_mw,217.026
umq_top,setup_slack_ns,0.00799
umq_top,synth_cells,9629
umq_top,timed_endpoints,10738
umq_top,wire_length_um,260706
umq_top_eco,bench_burst_link_stall_cycles,501
umq_top_eco,bench_burst_search_wait_cycles,376
umq_top_eco,bench_match_latency_cycles,13
umq_top_eco,bench_slice_insert_cycles,4
umq_top_eco,bench_slice_match_cycles,4
umq_top_eco,cell_area_um2,1717.28
umq_top_eco,core_area_um2,100384
umq_top_eco,die_area_um2,103170
umq_top_eco,eco_cells,43
umq_top_eco,excepted_endpoints,6932
umq_top_eco,exceptions,18
umq_top_eco,hold_slack_ns,0.008395
umq_top_eco,max_delays_ns,1.111
umq_top_eco,period_ns,1.111
umq_top_eco,power_mw,216.56
umq_top_eco,setup_slack_ns,0.015703
umq_top_eco,synth_cells,9634
umq_top_eco,timed_endpoints,10756
umq_top_eco,wire_length_um,262115
