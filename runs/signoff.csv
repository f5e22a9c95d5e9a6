name,figure,value
umq_slice,bench_match_latency_cycles,9
umq_slice,bench_slice_insert_cycles,4
umq_slice,bench_slice_match_cycles,4
umq_slice,cell_area_um2,4893.09
umq_slice,core_area_um2,17444.4
umq_slice,die_area_um2,18027.8
umq_slice,excepted_endpoints,0
umq_slice,exceptions,2
umq_slice,hold_slack_ns,0.007111
umq_slice,period_ns,1.111
umq_slice,power_mw,52.7164
umq_slice,setup_slack_ns,0.005639
umq_slice,synth_cells,27698
umq_slice,timed_endpoints,24737
umq_slice,wire_length_um,270072
umq_slice_eco,bench_burst_link_stall_cycles,501
umq_slice_eco,bench_burst_search_wait_cycles,376
umq_slice_eco,bench_match_latency_cycles,13
umq_slice_eco,bench_slice_insert_cycles,4
umq_slice_eco,bench_slice_match_cycles,4
umq_slice_eco,cell_area_um2,4909.73
umq_slice_eco,core_area_um2,17444.4
umq_slice_eco,die_area_um2,18027.8
umq_slice_eco,eco_cells,214
umq_slice_eco,eco_nets,610
umq_slice_eco,excepted_endpoints,0
umq_slice_eco,exceptions,2
umq_slice_eco,hold_slack_ns,0.004254
umq_slice_eco,period_ns,1.111
umq_slice_eco,power_mw,52.6462
umq_slice_eco,setup_slack_ns,0.005293
umq_slice_eco,synth_cells,28021
umq_slice_eco,timed_endpoints,24797
umq_slice_eco,wire_length_um,272925
umq_top,bench_match_latency_cycles,9
umq_top,bench_slice_insert_cycles,4
umq_top,bench_slice_match_cycles,4
umq_top,cell_area_um2,1701.06
umq_top,core_area_um2,100384
umq_top,die_area_um2,103170
umq_top,excepted_endpoints,6916
umq_top,exceptions,18
umq_top,hold_slack_ns,0.004458
umq_top,max_delays_ns,1.111
umq_top,period_ns,1.111
umq_top,power_mw,228.264
umq_top,setup_slack_ns,0.031222
umq_top,synth_cells,9612
umq_top,timed_endpoints,10726
umq_top,wire_length_um,260120
umq_top_eco,bench_burst_link_stall_cycles,501
umq_top_eco,bench_burst_search_wait_cycles,376
umq_top_eco,bench_match_latency_cycles,13
umq_top_eco,bench_slice_insert_cycles,4
umq_top_eco,bench_slice_match_cycles,4
umq_top_eco,cell_area_um2,1702.9
umq_top_eco,core_area_um2,100384
umq_top_eco,die_area_um2,103170
umq_top_eco,eco_cells,25
umq_top_eco,eco_nets,99
umq_top_eco,excepted_endpoints,6924
umq_top_eco,exceptions,18
umq_top_eco,hold_slack_ns,0.004328
umq_top_eco,max_delays_ns,1.111
umq_top_eco,period_ns,1.111
umq_top_eco,power_mw,227.79
umq_top_eco,setup_slack_ns,0.032824
umq_top_eco,synth_cells,9586
umq_top_eco,timed_endpoints,10744
umq_top_eco,wire_length_um,261149
