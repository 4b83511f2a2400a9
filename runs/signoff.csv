name,figure,value
lzc,bench_cycles,17833
lzc,bench_rx_cycles_per_flit,4
lzc,bench_rx_latency_cycles,11
lzc,bench_rx_straddle_latency_cycles,11
lzc,bench_size_crossing_0_two_beat_share,1
lzc,bench_size_crossing_1_two_beat_share,0.867
lzc,bench_size_crossing_2_two_beat_share,0.733
lzc,bench_size_equal_one_beat_share,1
lzc,bench_size_period_1024_compressed_share,1
lzc,bench_size_period_16_compressed_share,1
lzc,bench_size_period_17_compressed_share,1
lzc,bench_size_period_18_compressed_share,1
lzc,bench_size_period_19_compressed_share,1
lzc,bench_size_period_20_compressed_share,1
lzc,bench_size_period_21_compressed_share,1
lzc,bench_size_period_22_compressed_share,1
lzc,bench_size_period_23_compressed_share,1
lzc,bench_size_period_24_compressed_share,1
lzc,bench_size_period_64_compressed_share,1
lzc,bench_size_periodic_compressed_share,1
lzc,bench_size_periodic_one_beat_share,1
lzc,bench_size_random_raw_share,1
lzc,bench_size_repeat_compressed_share,1
lzc,bench_size_repeat_one_beat_share,1
lzc,bench_size_shifted_repeat_compressed_share,1
lzc,bench_size_shifted_repeat_one_beat_share,0.984
lzc,bench_size_sparse_one_beat_share,1
lzc,bench_size_two_value_one_beat_share,1
lzc,bench_size_wrap_period_compressed_share,1
lzc,bench_size_wrap_repeat_compressed_share,1
lzc,bench_size_wrap_repeat_one_beat_share,1
lzc,bench_tx_cycles_per_flit,4
lzc,bench_tx_latency_cycles,15
lzc,bench_window_far_copies,15
lzc,bench_window_max_distance,1965
lzc,cell_area_um2,8559.55
lzc,core_area_um2,21326.9
lzc,die_area_um2,22634.9
lzc,excepted_endpoints,1168
lzc,exceptions,23
lzc,hold_slack_ns,0.006489
lzc,max_delays_ns,0.6779
lzc,period_ns,0.6779
lzc,power_mw,65.5154
lzc,setup_slack_ns,0.020793
lzc,synth_cells,45019
lzc,timed_endpoints,52341
lzc,wire_length_um,412939
lzc_1600,bench_cycles,17895
lzc_1600,bench_rx_cycles_per_flit,4
lzc_1600,bench_rx_latency_cycles,11
lzc_1600,bench_rx_straddle_latency_cycles,11
lzc_1600,bench_size_complement_periodic_compressed_share,0.6
lzc_1600,bench_size_complement_repeat_compressed_share,1
lzc_1600,bench_size_complement_repeat_one_beat_share,0.525
lzc_1600,bench_size_complement_shifted_compressed_share,1
lzc_1600,bench_size_complement_shifted_one_beat_share,0.167
lzc_1600,bench_size_crossing_0_two_beat_share,1
lzc_1600,bench_size_crossing_1_two_beat_share,0.9
lzc_1600,bench_size_crossing_2_two_beat_share,0.733
lzc_1600,bench_size_equal_one_beat_share,1
lzc_1600,bench_size_period_1024_compressed_share,1
lzc_1600,bench_size_period_16_compressed_share,1
lzc_1600,bench_size_period_17_compressed_share,1
lzc_1600,bench_size_period_18_compressed_share,1
lzc_1600,bench_size_period_19_compressed_share,1
lzc_1600,bench_size_period_20_compressed_share,1
lzc_1600,bench_size_period_21_compressed_share,1
lzc_1600,bench_size_period_22_compressed_share,1
lzc_1600,bench_size_period_23_compressed_share,1
lzc_1600,bench_size_period_24_compressed_share,1
lzc_1600,bench_size_period_64_compressed_share,1
lzc_1600,bench_size_periodic_compressed_share,1
lzc_1600,bench_size_periodic_one_beat_share,1
lzc_1600,bench_size_random_raw_share,1
lzc_1600,bench_size_repeat_compressed_share,1
lzc_1600,bench_size_repeat_one_beat_share,1
lzc_1600,bench_size_shifted_repeat_compressed_share,1
lzc_1600,bench_size_shifted_repeat_one_beat_share,0.984
lzc_1600,bench_size_sparse_one_beat_share,1
lzc_1600,bench_size_two_value_one_beat_share,1
lzc_1600,bench_size_wrap_period_compressed_share,1
lzc_1600,bench_size_wrap_repeat_compressed_share,1
lzc_1600,bench_size_wrap_repeat_one_beat_share,1
lzc_1600,bench_tx_cycles_per_flit,4
lzc_1600,bench_tx_latency_cycles,15
lzc_1600,bench_window_far_copies,13
lzc_1600,bench_window_max_distance,1965
lzc_1600,cell_area_um2,8738.11
lzc_1600,core_area_um2,21326.9
lzc_1600,die_area_um2,22634.9
lzc_1600,excepted_endpoints,1168
lzc_1600,exceptions,23
lzc_1600,hold_slack_ns,0.005463
lzc_1600,max_delays_ns,0.625
lzc_1600,period_ns,0.625
lzc_1600,power_mw,72.9351
lzc_1600,setup_slack_ns,0.013286
lzc_1600,synth_cells,44854
lzc_1600,timed_endpoints,52341
lzc_1600,wire_length_um,416612
lzc_1600_lp,bench_cycles,17895
lzc_1600_lp,bench_rx_cycles_per_flit,4
lzc_1600_lp,bench_rx_latency_cycles,11
lzc_1600_lp,bench_rx_straddle_latency_cycles,11
lzc_1600_lp,bench_size_complement_periodic_compressed_share,0.6
lzc_1600_lp,bench_size_complement_repeat_compressed_share,1
lzc_1600_lp,bench_size_complement_repeat_one_beat_share,0.525
lzc_1600_lp,bench_size_complement_shifted_compressed_share,1
lzc_1600_lp,bench_size_complement_shifted_one_beat_share,0.167
lzc_1600_lp,bench_size_crossing_0_two_beat_share,1
lzc_1600_lp,bench_size_crossing_1_two_beat_share,0.9
lzc_1600_lp,bench_size_crossing_2_two_beat_share,0.733
lzc_1600_lp,bench_size_equal_one_beat_share,1
lzc_1600_lp,bench_size_period_1024_compressed_share,1
lzc_1600_lp,bench_size_period_16_compressed_share,1
lzc_1600_lp,bench_size_period_17_compressed_share,1
lzc_1600_lp,bench_size_period_18_compressed_share,1
lzc_1600_lp,bench_size_period_19_compressed_share,1
lzc_1600_lp,bench_size_period_20_compressed_share,1
lzc_1600_lp,bench_size_period_21_compressed_share,1
lzc_1600_lp,bench_size_period_22_compressed_share,1
lzc_1600_lp,bench_size_period_23_compressed_share,1
lzc_1600_lp,bench_size_period_24_compressed_share,1
lzc_1600_lp,bench_size_period_64_compressed_share,1
lzc_1600_lp,bench_size_periodic_compressed_share,1
lzc_1600_lp,bench_size_periodic_one_beat_share,1
lzc_1600_lp,bench_size_random_raw_share,1
lzc_1600_lp,bench_size_repeat_compressed_share,1
lzc_1600_lp,bench_size_repeat_one_beat_share,1
lzc_1600_lp,bench_size_shifted_repeat_compressed_share,1
lzc_1600_lp,bench_size_shifted_repeat_one_beat_share,0.984
lzc_1600_lp,bench_size_sparse_one_beat_share,1
lzc_1600_lp,bench_size_two_value_one_beat_share,1
lzc_1600_lp,bench_size_wrap_period_compressed_share,1
lzc_1600_lp,bench_size_wrap_repeat_compressed_share,1
lzc_1600_lp,bench_size_wrap_repeat_one_beat_share,1
lzc_1600_lp,bench_tx_cycles_per_flit,4
lzc_1600_lp,bench_tx_latency_cycles,15
lzc_1600_lp,bench_window_far_copies,13
lzc_1600_lp,bench_window_max_distance,1965
lzc_1600_lp,cell_area_um2,8621.9
lzc_1600_lp,core_area_um2,21326.9
lzc_1600_lp,die_area_um2,22634.9
lzc_1600_lp,excepted_endpoints,1168
lzc_1600_lp,exceptions,23
lzc_1600_lp,hold_slack_ns,0.00651
lzc_1600_lp,logic_power_mw,36.4862
lzc_1600_lp,max_delays_ns,0.625
lzc_1600_lp,period_ns,0.625
lzc_1600_lp,power_mw,68.6001
lzc_1600_lp,setup_slack_ns,0.007436
lzc_1600_lp,synth_cells,43137
lzc_1600_lp,timed_endpoints,52493
lzc_1600_lp,wire_length_um,405038
lzc_1600_lp_rx,bench_cycles,17895
lzc_1600_lp_rx,bench_rx_cycles_per_flit,4
lzc_1600_lp_rx,bench_rx_latency_cycles,11
lzc_1600_lp_rx,bench_rx_straddle_latency_cycles,11
lzc_1600_lp_rx,bench_size_complement_periodic_compressed_share,0.6
lzc_1600_lp_rx,bench_size_complement_repeat_compressed_share,1
lzc_1600_lp_rx,bench_size_complement_repeat_one_beat_share,0.525
lzc_1600_lp_rx,bench_size_complement_shifted_compressed_share,1
lzc_1600_lp_rx,bench_size_complement_shifted_one_beat_share,0.167
lzc_1600_lp_rx,bench_size_crossing_0_two_beat_share,1
lzc_1600_lp_rx,bench_size_crossing_1_two_beat_share,0.9
lzc_1600_lp_rx,bench_size_crossing_2_two_beat_share,0.733
lzc_1600_lp_rx,bench_size_equal_one_beat_share,1
lzc_1600_lp_rx,bench_size_period_1024_compressed_share,1
lzc_1600_lp_rx,bench_size_period_16_compressed_share,1
lzc_1600_lp_rx,bench_size_period_17_compressed_share,1
lzc_1600_lp_rx,bench_size_period_18_compressed_share,1
lzc_1600_lp_rx,bench_size_period_19_compressed_share,1
lzc_1600_lp_rx,bench_size_period_20_compressed_share,1
lzc_1600_lp_rx,bench_size_period_21_compressed_share,1
lzc_1600_lp_rx,bench_size_period_22_compressed_share,1
lzc_1600_lp_rx,bench_size_period_23_compressed_share,1
lzc_1600_lp_rx,bench_size_period_24_compressed_share,1
lzc_1600_lp_rx,bench_size_period_64_compressed_share,1
lzc_1600_lp_rx,bench_size_periodic_compressed_share,1
lzc_1600_lp_rx,bench_size_periodic_one_beat_share,1
lzc_1600_lp_rx,bench_size_random_raw_share,1
lzc_1600_lp_rx,bench_size_repeat_compressed_share,1
lzc_1600_lp_rx,bench_size_repeat_one_beat_share,1
lzc_1600_lp_rx,bench_size_shifted_repeat_compressed_share,1
lzc_1600_lp_rx,bench_size_shifted_repeat_one_beat_share,0.984
lzc_1600_lp_rx,bench_size_sparse_one_beat_share,1
lzc_1600_lp_rx,bench_size_two_value_one_beat_share,1
lzc_1600_lp_rx,bench_size_wrap_period_compressed_share,1
lzc_1600_lp_rx,bench_size_wrap_repeat_compressed_share,1
lzc_1600_lp_rx,bench_size_wrap_repeat_one_beat_share,1
lzc_1600_lp_rx,bench_tx_cycles_per_flit,4
lzc_1600_lp_rx,bench_tx_latency_cycles,15
lzc_1600_lp_rx,bench_window_far_copies,13
lzc_1600_lp_rx,bench_window_max_distance,1965
lzc_1600_lp_rx,cell_area_um2,8618
lzc_1600_lp_rx,core_area_um2,21326.9
lzc_1600_lp_rx,die_area_um2,22634.9
lzc_1600_lp_rx,excepted_endpoints,1168
lzc_1600_lp_rx,exceptions,23
lzc_1600_lp_rx,hold_slack_ns,0.00651
lzc_1600_lp_rx,logic_power_mw,36.3637
lzc_1600_lp_rx,max_delays_ns,0.625
lzc_1600_lp_rx,period_ns,0.625
lzc_1600_lp_rx,power_mw,68.4777
lzc_1600_lp_rx,setup_slack_ns,0.008674
lzc_1600_lp_rx,synth_cells,43137
lzc_1600_lp_rx,timed_endpoints,52493
lzc_1600_lp_rx,wire_length_um,404918
lzc_1600_lp_rx_cont,bench_cycles,17895
lzc_1600_lp_rx_cont,bench_period23_one_beat_share,1
lzc_1600_lp_rx_cont,bench_prefix_two_beat_share,1
lzc_1600_lp_rx_cont,bench_rewind_two_beat_share,0.953
lzc_1600_lp_rx_cont,bench_rx_cycles_per_flit,4
lzc_1600_lp_rx_cont,bench_rx_latency_cycles,11
lzc_1600_lp_rx_cont,bench_rx_straddle_latency_cycles,11
lzc_1600_lp_rx_cont,bench_size_complement_periodic_compressed_share,0.6
lzc_1600_lp_rx_cont,bench_size_complement_repeat_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_complement_repeat_one_beat_share,0.525
lzc_1600_lp_rx_cont,bench_size_complement_shifted_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_complement_shifted_one_beat_share,0.167
lzc_1600_lp_rx_cont,bench_size_crossing_0_two_beat_share,1
lzc_1600_lp_rx_cont,bench_size_crossing_1_two_beat_share,0.9
lzc_1600_lp_rx_cont,bench_size_crossing_2_two_beat_share,0.733
lzc_1600_lp_rx_cont,bench_size_equal_one_beat_share,1
lzc_1600_lp_rx_cont,bench_size_period_1024_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_16_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_17_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_18_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_19_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_20_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_21_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_22_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_23_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_24_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_period_64_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_periodic_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_periodic_one_beat_share,1
lzc_1600_lp_rx_cont,bench_size_random_raw_share,1
lzc_1600_lp_rx_cont,bench_size_repeat_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_repeat_one_beat_share,1
lzc_1600_lp_rx_cont,bench_size_shifted_repeat_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_shifted_repeat_one_beat_share,1
lzc_1600_lp_rx_cont,bench_size_sparse_one_beat_share,1
lzc_1600_lp_rx_cont,bench_size_two_value_one_beat_share,1
lzc_1600_lp_rx_cont,bench_size_wrap_period_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_wrap_repeat_compressed_share,1
lzc_1600_lp_rx_cont,bench_size_wrap_repeat_one_beat_share,1
lzc_1600_lp_rx_cont,bench_tx_cycles_per_flit,4
lzc_1600_lp_rx_cont,bench_tx_latency_cycles,15
lzc_1600_lp_rx_cont,bench_window_far_copies,13
lzc_1600_lp_rx_cont,bench_window_max_distance,1965
lzc_1600_lp_rx_cont,cell_area_um2,8648.08
lzc_1600_lp_rx_cont,core_area_um2,21326.9
lzc_1600_lp_rx_cont,die_area_um2,22634.9
lzc_1600_lp_rx_cont,excepted_endpoints,1168
lzc_1600_lp_rx_cont,exceptions,23
lzc_1600_lp_rx_cont,hold_slack_ns,0.00651
lzc_1600_lp_rx_cont,logic_power_mw,36.568
lzc_1600_lp_rx_cont,max_delays_ns,0.625
lzc_1600_lp_rx_cont,period_ns,0.625
lzc_1600_lp_rx_cont,power_mw,68.6829
lzc_1600_lp_rx_cont,setup_slack_ns,0.007764
lzc_1600_lp_rx_cont,synth_cells,43542
lzc_1600_lp_rx_cont,timed_endpoints,52493
lzc_1600_lp_rx_cont,wire_length_um,408752
lzc_1600_lp_rx_cont_flit,bench_cycles,17895
lzc_1600_lp_rx_cont_flit,bench_one_bank_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit,bench_period23_one_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_prefix_two_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_rewind_two_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_rx_cycles_per_flit,4
lzc_1600_lp_rx_cont_flit,bench_rx_latency_cycles,11
lzc_1600_lp_rx_cont_flit,bench_rx_straddle_latency_cycles,11
lzc_1600_lp_rx_cont_flit,bench_size_complement_periodic_compressed_share,0.6
lzc_1600_lp_rx_cont_flit,bench_size_complement_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_complement_repeat_one_beat_share,0.975
lzc_1600_lp_rx_cont_flit,bench_size_complement_shifted_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_complement_shifted_one_beat_share,0.25
lzc_1600_lp_rx_cont_flit,bench_size_crossing_0_two_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_size_crossing_1_two_beat_share,0.9
lzc_1600_lp_rx_cont_flit,bench_size_crossing_2_two_beat_share,0.733
lzc_1600_lp_rx_cont_flit,bench_size_equal_one_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_1024_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_16_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_17_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_18_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_19_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_20_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_21_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_22_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_23_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_24_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_period_64_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_periodic_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_periodic_one_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_size_random_raw_share,1
lzc_1600_lp_rx_cont_flit,bench_size_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_size_shifted_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_shifted_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_size_sparse_one_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_size_two_value_one_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_size_wrap_period_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_wrap_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit,bench_size_wrap_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit,bench_third_candidate_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit,bench_tx_cycles_per_flit,4
lzc_1600_lp_rx_cont_flit,bench_tx_latency_cycles,15
lzc_1600_lp_rx_cont_flit,bench_upper_read_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit,bench_window_far_copies,14
lzc_1600_lp_rx_cont_flit,bench_window_max_distance,1965
lzc_1600_lp_rx_cont_flit,cell_area_um2,8808.46
lzc_1600_lp_rx_cont_flit,core_area_um2,21326.9
lzc_1600_lp_rx_cont_flit,die_area_um2,22634.9
lzc_1600_lp_rx_cont_flit,excepted_endpoints,1168
lzc_1600_lp_rx_cont_flit,exceptions,23
lzc_1600_lp_rx_cont_flit,hold_slack_ns,0.008995
lzc_1600_lp_rx_cont_flit,logic_power_mw,36.0161
lzc_1600_lp_rx_cont_flit,max_delays_ns,0.625
lzc_1600_lp_rx_cont_flit,period_ns,0.625
lzc_1600_lp_rx_cont_flit,power_mw,68.1978
lzc_1600_lp_rx_cont_flit,setup_slack_ns,0.002269
lzc_1600_lp_rx_cont_flit,synth_cells,44275
lzc_1600_lp_rx_cont_flit,timed_endpoints,52605
lzc_1600_lp_rx_cont_flit,wire_length_um,418971
lzc_1600_lp_rx_cont_flit_lanes,bench_cycles,17895
lzc_1600_lp_rx_cont_flit_lanes,bench_one_bank_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes,bench_period23_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_prefix_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_rewind_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_rx_cycles_per_flit,4
lzc_1600_lp_rx_cont_flit_lanes,bench_rx_latency_cycles,11
lzc_1600_lp_rx_cont_flit_lanes,bench_rx_straddle_latency_cycles,11
lzc_1600_lp_rx_cont_flit_lanes,bench_size_complement_periodic_compressed_share,0.6
lzc_1600_lp_rx_cont_flit_lanes,bench_size_complement_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_complement_repeat_one_beat_share,0.975
lzc_1600_lp_rx_cont_flit_lanes,bench_size_complement_shifted_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_complement_shifted_one_beat_share,0.25
lzc_1600_lp_rx_cont_flit_lanes,bench_size_crossing_0_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_crossing_1_two_beat_share,0.9
lzc_1600_lp_rx_cont_flit_lanes,bench_size_crossing_2_two_beat_share,0.733
lzc_1600_lp_rx_cont_flit_lanes,bench_size_equal_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_1024_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_16_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_17_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_18_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_19_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_20_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_21_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_22_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_23_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_24_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_period_64_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_periodic_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_periodic_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_random_raw_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_shifted_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_shifted_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_sparse_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_two_value_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_wrap_period_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_wrap_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_size_wrap_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes,bench_third_candidate_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes,bench_tx_cycles_per_flit,4
lzc_1600_lp_rx_cont_flit_lanes,bench_tx_latency_cycles,15
lzc_1600_lp_rx_cont_flit_lanes,bench_upper_read_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes,bench_window_far_copies,14
lzc_1600_lp_rx_cont_flit_lanes,bench_window_max_distance,1965
lzc_1600_lp_rx_cont_flit_lanes,cell_area_um2,9508.57
lzc_1600_lp_rx_cont_flit_lanes,core_area_um2,21326.9
lzc_1600_lp_rx_cont_flit_lanes,die_area_um2,22634.9
lzc_1600_lp_rx_cont_flit_lanes,excepted_endpoints,1376
lzc_1600_lp_rx_cont_flit_lanes,exceptions,23
lzc_1600_lp_rx_cont_flit_lanes,hold_slack_ns,0.004322
lzc_1600_lp_rx_cont_flit_lanes,logic_power_mw,37.355
lzc_1600_lp_rx_cont_flit_lanes,max_delays_ns,0.625
lzc_1600_lp_rx_cont_flit_lanes,period_ns,0.625
lzc_1600_lp_rx_cont_flit_lanes,power_mw,69.5785
lzc_1600_lp_rx_cont_flit_lanes,setup_slack_ns,0.006566
lzc_1600_lp_rx_cont_flit_lanes,synth_cells,46750
lzc_1600_lp_rx_cont_flit_lanes,timed_endpoints,58017
lzc_1600_lp_rx_cont_flit_lanes,wire_length_um,487597
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_cycles,17895
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_far_hit_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_one_bank_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_period23_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_prefix_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_rewind_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_rx_cycles_per_flit,4
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_rx_gap_latency_cycles,11
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_rx_latency_cycles,11
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_rx_straddle_latency_cycles,11
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_complement_periodic_compressed_share,0.6
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_complement_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_complement_repeat_one_beat_share,0.975
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_complement_shifted_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_complement_shifted_one_beat_share,0.25
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_crossing_0_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_crossing_1_two_beat_share,0.9
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_crossing_2_two_beat_share,0.733
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_equal_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_1024_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_16_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_17_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_18_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_19_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_20_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_21_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_22_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_23_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_24_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_period_64_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_periodic_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_periodic_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_random_raw_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_shifted_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_shifted_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_sparse_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_two_value_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_wrap_period_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_wrap_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_size_wrap_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_third_candidate_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_tx_cycles_per_flit,4
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_tx_latency_cycles,15
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_upper_read_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_window_far_copies,14
lzc_1600_lp_rx_cont_flit_lanes_quiet,bench_window_max_distance,1965
lzc_1600_lp_rx_cont_flit_lanes_quiet,cell_area_um2,9587.2
lzc_1600_lp_rx_cont_flit_lanes_quiet,core_area_um2,21326.9
lzc_1600_lp_rx_cont_flit_lanes_quiet,die_area_um2,22634.9
lzc_1600_lp_rx_cont_flit_lanes_quiet,excepted_endpoints,1376
lzc_1600_lp_rx_cont_flit_lanes_quiet,exceptions,23
lzc_1600_lp_rx_cont_flit_lanes_quiet,hold_slack_ns,0.005033
lzc_1600_lp_rx_cont_flit_lanes_quiet,logic_power_mw,36.6341
lzc_1600_lp_rx_cont_flit_lanes_quiet,max_delays_ns,0.625
lzc_1600_lp_rx_cont_flit_lanes_quiet,period_ns,0.625
lzc_1600_lp_rx_cont_flit_lanes_quiet,power_mw,68.8596
lzc_1600_lp_rx_cont_flit_lanes_quiet,setup_slack_ns,0.009214
lzc_1600_lp_rx_cont_flit_lanes_quiet,synth_cells,47048
lzc_1600_lp_rx_cont_flit_lanes_quiet,timed_endpoints,58029
lzc_1600_lp_rx_cont_flit_lanes_quiet,wire_length_um,486773
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_cycles,17895
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_far_hit_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_one_bank_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_period23_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_prefix_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_rewind_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_rx_cycles_per_flit,4
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_rx_gap_latency_cycles,11
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_rx_latency_cycles,11
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_rx_straddle_latency_cycles,11
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_complement_periodic_compressed_share,0.6
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_complement_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_complement_repeat_one_beat_share,0.975
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_complement_shifted_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_complement_shifted_one_beat_share,0.25
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_crossing_0_two_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_crossing_1_two_beat_share,0.9
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_crossing_2_two_beat_share,0.733
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_equal_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_1024_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_16_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_17_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_18_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_19_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_20_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_21_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_22_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_23_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_24_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_period_64_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_periodic_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_periodic_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_random_raw_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_shifted_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_shifted_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_sparse_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_two_value_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_wrap_period_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_wrap_repeat_compressed_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_size_wrap_repeat_one_beat_share,1
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_third_candidate_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_tx_cycles_per_flit,4
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_tx_latency_cycles,15
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_upper_read_planned_copies_missed,0
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_window_far_copies,14
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,bench_window_max_distance,1965
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,cell_area_um2,9724.38
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,core_area_um2,21326.9
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,die_area_um2,22634.9
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,excepted_endpoints,1532
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,exceptions,23
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,hold_slack_ns,0.00317
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,logic_power_mw,37.2879
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,max_delays_ns,0.625
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,period_ns,0.625
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,power_mw,69.5253
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,setup_slack_ns,0.003652
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,synth_cells,47626
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,timed_endpoints,58593
lzc_1600_lp_rx_cont_flit_lanes_quiet_pair_start,wire_length_um,493570
lzc_eco1,bench_cycles,17833
lzc_eco1,bench_rx_cycles_per_flit,4
lzc_eco1,bench_rx_latency_cycles,11
lzc_eco1,bench_rx_straddle_latency_cycles,11
lzc_eco1,bench_size_complement_periodic_compressed_share,0.6
lzc_eco1,bench_size_complement_repeat_compressed_share,1
lzc_eco1,bench_size_complement_repeat_one_beat_share,0.525
lzc_eco1,bench_size_complement_shifted_compressed_share,1
lzc_eco1,bench_size_complement_shifted_one_beat_share,0.167
lzc_eco1,bench_size_crossing_0_two_beat_share,1
lzc_eco1,bench_size_crossing_1_two_beat_share,0.9
lzc_eco1,bench_size_crossing_2_two_beat_share,0.733
lzc_eco1,bench_size_equal_one_beat_share,1
lzc_eco1,bench_size_period_1024_compressed_share,1
lzc_eco1,bench_size_period_16_compressed_share,1
lzc_eco1,bench_size_period_17_compressed_share,1
lzc_eco1,bench_size_period_18_compressed_share,1
lzc_eco1,bench_size_period_19_compressed_share,1
lzc_eco1,bench_size_period_20_compressed_share,1
lzc_eco1,bench_size_period_21_compressed_share,1
lzc_eco1,bench_size_period_22_compressed_share,1
lzc_eco1,bench_size_period_23_compressed_share,1
lzc_eco1,bench_size_period_24_compressed_share,1
lzc_eco1,bench_size_period_64_compressed_share,1
lzc_eco1,bench_size_periodic_compressed_share,1
lzc_eco1,bench_size_periodic_one_beat_share,1
lzc_eco1,bench_size_random_raw_share,1
lzc_eco1,bench_size_repeat_compressed_share,1
lzc_eco1,bench_size_repeat_one_beat_share,1
lzc_eco1,bench_size_shifted_repeat_compressed_share,1
lzc_eco1,bench_size_shifted_repeat_one_beat_share,0.984
lzc_eco1,bench_size_sparse_one_beat_share,1
lzc_eco1,bench_size_two_value_one_beat_share,1
lzc_eco1,bench_size_wrap_period_compressed_share,1
lzc_eco1,bench_size_wrap_repeat_compressed_share,1
lzc_eco1,bench_size_wrap_repeat_one_beat_share,1
lzc_eco1,bench_tx_cycles_per_flit,4
lzc_eco1,bench_tx_latency_cycles,15
lzc_eco1,bench_window_far_copies,13
lzc_eco1,bench_window_max_distance,1965
lzc_eco1,cell_area_um2,8562.35
lzc_eco1,core_area_um2,21326.9
lzc_eco1,die_area_um2,22634.9
lzc_eco1,excepted_endpoints,1168
lzc_eco1,exceptions,23
lzc_eco1,hold_slack_ns,0.006489
lzc_eco1,max_delays_ns,0.6779
lzc_eco1,period_ns,0.6779
lzc_eco1,power_mw,65.5223
lzc_eco1,setup_slack_ns,0.021133
lzc_eco1,synth_cells,45071
lzc_eco1,timed_endpoints,52341
lzc_eco1,wire_length_um,412979
