name,figure,value
otr_bank,bench_ar_per_cycle,0.125
otr_bank,bench_aw_per_cycle,0.1249
otr_bank,bench_contention_wait_max_cycles,54
otr_bank,bench_cycles,8955
otr_bank,bench_read_beats_per_cycle,0.1251
otr_bank,bench_release_latency_max_cycles,3
otr_bank,bench_request_latency_max_cycles,2
otr_bank,bench_workload_window_end_ns,7758.8
otr_bank,bench_workload_window_start_ns,486.8
otr_bank,bench_write_responses_per_cycle,0.125
otr_bank,cell_area_um2,3051.26
otr_bank,core_area_um2,7966.86
otr_bank,die_area_um2,8160.83
otr_bank,excepted_endpoints,0
otr_bank,exceptions,4
otr_bank,hold_slack_ns,0.013604
otr_bank,period_ns,0.909
otr_bank,power_mw,19.4718
otr_bank,setup_slack_ns,0.027824
otr_bank,synth_cells,18220
otr_bank,timed_endpoints,17954
otr_bank,wire_length_um,151889
otr_top,bench_ar_per_cycle,1
otr_top,bench_aw_per_cycle,1
otr_top,bench_read_beats_per_cycle,0.999
otr_top,bench_release_latency_max_cycles,6
otr_top,bench_request_latency_max_cycles,6
otr_top,bench_write_beats_per_cycle,1
otr_top,cell_area_um2,14030.9
otr_top,core_area_um2,107613
otr_top,die_area_um2,108984
otr_top,die_aspect,1.59876
otr_top,excepted_endpoints,280
otr_top,exceptions,16
otr_top,hold_slack_ns,0.005586
otr_top,max_delays_ns,0.909
otr_top,period_ns,0.909
otr_top,power_mw,200.891
otr_top,setup_slack_ns,0.030653
otr_top,synth_cells,55224
otr_top,timed_endpoints,100372
otr_top,wire_length_um,1.63563e+06
