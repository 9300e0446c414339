name,figure,value
tcal_slice,bench_ambient_ipc,1
tcal_slice,bench_ambient_random_ipc,0.897
tcal_slice,bench_hot_pixel_ipc,0.557
tcal_slice,bench_random_return_ipc,1.559
tcal_slice,bench_return_ipc,2
tcal_slice,bench_same_bin_ipc,2
tcal_slice,bench_same_word_ipc,2
tcal_slice,cell_area_um2,5558.28
tcal_slice,core_area_um2,23308.7
tcal_slice,die_area_um2,23441.1
tcal_slice,excepted_endpoints,0
tcal_slice,exceptions,2
tcal_slice,hold_slack_ns,0.007529
tcal_slice,period_ns,0.8888
tcal_slice,power_mw,51.4909
tcal_slice,setup_slack_ns,0.050699
tcal_slice,synth_cells,28650
tcal_slice,timed_endpoints,32390
tcal_slice,wire_length_um,269073
tcal_slice_b,bench_ambient_ipc,1
tcal_slice_b,bench_ambient_ipc_counted,1.226
tcal_slice_b,bench_ambient_random_ipc,0.87
tcal_slice_b,bench_ambient_random_ipc_counted,1.085
tcal_slice_b,bench_hot_pixel_ipc,0.554
tcal_slice_b,bench_hot_pixel_ipc_counted,0.694
tcal_slice_b,bench_random_return_ipc,1.584
tcal_slice_b,bench_random_return_ipc_counted,1.963
tcal_slice_b,bench_return_ipc,2
tcal_slice_b,bench_return_ipc_counted,2.524
tcal_slice_b,bench_same_bin_ipc,2
tcal_slice_b,bench_same_word_ipc,2
tcal_slice_b,cell_area_um2,5594.74
tcal_slice_b,core_area_um2,23308.7
tcal_slice_b,die_area_um2,23441.1
tcal_slice_b,excepted_endpoints,0
tcal_slice_b,exceptions,2
tcal_slice_b,hold_slack_ns,0.0066
tcal_slice_b,period_ns,0.8888
tcal_slice_b,power_mw,51.4902
tcal_slice_b,setup_slack_ns,0.036974
tcal_slice_b,synth_cells,28411
tcal_slice_b,timed_endpoints,32486
tcal_slice_b,wire_length_um,273032
tcal_slice_hs,bench_ambient_ipc,1
tcal_slice_hs,bench_ambient_ipc_counted,1.226
tcal_slice_hs,bench_ambient_random_ipc,0.87
tcal_slice_hs,bench_ambient_random_ipc_counted,1.085
tcal_slice_hs,bench_hot_pixel_ipc,0.554
tcal_slice_hs,bench_hot_pixel_ipc_counted,0.694
tcal_slice_hs,bench_random_return_ipc,1.584
tcal_slice_hs,bench_random_return_ipc_counted,1.963
tcal_slice_hs,bench_return_ipc,2
tcal_slice_hs,bench_return_ipc_counted,2.524
tcal_slice_hs,bench_same_bin_ipc,2
tcal_slice_hs,bench_same_word_ipc,2
tcal_slice_hs,cell_area_um2,5625.43
tcal_slice_hs,core_area_um2,23308.7
tcal_slice_hs,die_area_um2,23441.1
tcal_slice_hs,excepted_endpoints,0
tcal_slice_hs,exceptions,2
tcal_slice_hs,hold_slack_ns,0.006171
tcal_slice_hs,period_ns,0.8
tcal_slice_hs,power_mw,57.1147
tcal_slice_hs,setup_slack_ns,0.03329
tcal_slice_hs,synth_cells,29030
tcal_slice_hs,timed_endpoints,32486
tcal_slice_hs,wire_length_um,271302
tcal_top,bench_ambient_ipc,8
tcal_top,bench_ambient_random_ipc,6.958
tcal_top,bench_return_ipc,16
tcal_top,bench_through_latency_cycles,3
tcal_top,cell_area_um2,3221.55
tcal_top,core_area_um2,26329.8
tcal_top,die_area_um2,229741
tcal_top,excepted_endpoints,0
tcal_top,exceptions,4
tcal_top,hold_slack_ns,0.00338
tcal_top,period_ns,0.8888
tcal_top,power_mw,423.281
tcal_top,setup_slack_ns,0.104621
tcal_top,synth_cells,13501
tcal_top,timed_endpoints,22272
tcal_top,wire_length_um,414286
tcal_top_b,bench_ambient_ipc,8
tcal_top_b,bench_ambient_ipc_counted,9.992
tcal_top_b,bench_ambient_random_ipc,6.879
tcal_top_b,bench_ambient_random_ipc_counted,8.655
tcal_top_b,bench_return_ipc,16
tcal_top_b,bench_return_ipc_counted,19.957
tcal_top_b,bench_through_latency_cycles,3
tcal_top_b,cell_area_um2,3227.41
tcal_top_b,core_area_um2,26329.8
tcal_top_b,die_area_um2,229741
tcal_top_b,excepted_endpoints,0
tcal_top_b,exceptions,4
tcal_top_b,hold_slack_ns,0.000835
tcal_top_b,period_ns,0.8888
tcal_top_b,power_mw,423.329
tcal_top_b,setup_slack_ns,0.103298
tcal_top_b,synth_cells,13467
tcal_top_b,timed_endpoints,22308
tcal_top_b,wire_length_um,415365
tcal_top_c,bench_ambient_ipc,8
tcal_top_c,bench_ambient_ipc_counted,9.992
tcal_top_c,bench_ambient_random_ipc,6.879
tcal_top_c,bench_ambient_random_ipc_counted,8.655
tcal_top_c,bench_return_ipc,16
tcal_top_c,bench_return_ipc_counted,19.957
tcal_top_c,bench_through_latency_cycles,3
tcal_top_c,cell_area_um2,3227.41
tcal_top_c,core_area_um2,26329.8
tcal_top_c,die_area_um2,229741
tcal_top_c,excepted_endpoints,0
tcal_top_c,exceptions,4
tcal_top_c,hold_slack_ns,0.000834
tcal_top_c,period_ns,0.8888
tcal_top_c,power_mw,423.329
tcal_top_c,setup_slack_ns,0.103298
tcal_top_c,synth_cells,13508
tcal_top_c,timed_endpoints,22308
tcal_top_c,wire_length_um,415371
tcal_top_hs,bench_ambient_ipc,8
tcal_top_hs,bench_ambient_ipc_counted,9.992
tcal_top_hs,bench_ambient_random_ipc,6.879
tcal_top_hs,bench_ambient_random_ipc_counted,8.655
tcal_top_hs,bench_return_ipc,16
tcal_top_hs,bench_return_ipc_counted,19.957
tcal_top_hs,bench_through_latency_cycles,3
tcal_top_hs,cell_area_um2,3362.79
tcal_top_hs,core_area_um2,26329.8
tcal_top_hs,die_area_um2,229741
tcal_top_hs,excepted_endpoints,0
tcal_top_hs,exceptions,4
tcal_top_hs,hold_slack_ns,0.00427
tcal_top_hs,period_ns,0.8
tcal_top_hs,power_mw,469.094
tcal_top_hs,setup_slack_ns,0.035214
tcal_top_hs,synth_cells,13603
tcal_top_hs,timed_endpoints,22308
tcal_top_hs,wire_length_um,414618
