name,figure,value
otr_bank,bench_ar_per_cycle,0.125
otr_bank,bench_aw_per_cycle,0.1249
otr_bank,bench_chain_responses_per_cycle_b,1
otr_bank,bench_chain_responses_per_cycle_r,1
otr_bank,bench_chain_share_b,0.2178
otr_bank,bench_chain_share_r,0.2147
otr_bank,bench_contention_wait_max_cycles,67
otr_bank,bench_cycles,8955
otr_bank,bench_read_beats_per_cycle,0.1251
otr_bank,bench_release_latency_max_cycles,3
otr_bank,bench_request_latency_max_cycles,2
otr_bank,bench_round_robin_wait_max_cycles,182
otr_bank,bench_workload_window_end_ns,7758.8
otr_bank,bench_workload_window_start_ns,486.8
otr_bank,bench_write_responses_per_cycle,0.125
otr_bank,cell_area_um2,3101.57
otr_bank,core_area_um2,8044.78
otr_bank,die_area_um2,8239.68
otr_bank,excepted_endpoints,0
otr_bank,exceptions,4
otr_bank,hold_slack_ns,0.013115
otr_bank,period_ns,0.909
otr_bank,power_mw,19.4395
otr_bank,setup_slack_ns,0.036702
otr_bank,synth_cells,18530
otr_bank,timed_endpoints,17686
otr_bank,wire_length_um,169958
otr_top,bench_ar_per_cycle,1
otr_top,bench_aw_per_cycle,1
otr_top,bench_held_chain_min_per_cycle,1
otr_top,bench_read_beats_per_cycle,1
otr_top,bench_release_latency_max_cycles,6
otr_top,bench_request_latency_max_cycles,6
otr_top,bench_single_id_b_per_cycle,1
otr_top,bench_single_id_bank_min_per_cycle,1
otr_top,bench_single_id_long_read_beats_per_cycle,1
otr_top,bench_single_id_read_beats_per_cycle,1
otr_top,bench_single_id_swapped_b_per_cycle,0.5
otr_top,bench_single_id_swapped_read_beats_per_cycle,0.667
otr_top,bench_write_beats_per_cycle,1
otr_top,cell_area_um2,13941
otr_top,core_area_um2,108308
otr_top,die_area_um2,109683
otr_top,die_aspect,1.58857
otr_top,excepted_endpoints,284
otr_top,exceptions,16
otr_top,hold_slack_ns,0.006995
otr_top,max_delays_ns,0.909
otr_top,period_ns,0.909
otr_top,power_mw,198.473
otr_top,setup_slack_ns,0.038508
otr_top,synth_cells,55434
otr_top,timed_endpoints,100384
otr_top,wire_length_um,1.63936e+06
