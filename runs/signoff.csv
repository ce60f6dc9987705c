name,figure,value
pipal_tja,bench_burst_stall_cycles,1779
pipal_tja,bench_duplicate_pairs,0
pipal_tja,bench_lost_pairs,0
pipal_tja,bench_pair_cycles,1055.9
pipal_tja,bench_row_zero_pair_cycles,1056
pipal_tja,bench_row_zero_stall_cycles,0
pipal_tja,bench_short_outer_pair_cycles,792
pipal_tja,bench_stall_duty_pct,30.81
pipal_tja,bench_two_row_pair_cycles,1056
pipal_tja,bench_two_row_stall_cycles,0
pipal_tja,bench_workload_stall_cycles,0
pipal_tja,cell_area_um2,8923.4
pipal_tja,core_area_um2,19225.4
pipal_tja,die_area_um2,20477.4
pipal_tja,excepted_endpoints,1208
pipal_tja,exceptions,16
pipal_tja,hold_slack_ns,0.013489
pipal_tja,max_delays_ns,0.833333
pipal_tja,period_ns,0.833333
pipal_tja,power_mw,62.9714
pipal_tja,setup_slack_ns,0.043144
pipal_tja,synth_cells,44206
pipal_tja,timed_endpoints,63284
pipal_tja,wire_length_um,269020
pipal_tja_1400,bench_burst_stall_cycles,1784
pipal_tja_1400,bench_duplicate_pairs,0
pipal_tja_1400,bench_lost_pairs,0
pipal_tja_1400,bench_pair_cycles,1055.9
pipal_tja_1400,bench_row_zero_pair_cycles,1056
pipal_tja_1400,bench_row_zero_stall_cycles,0
pipal_tja_1400,bench_short_outer_pair_cycles,792
pipal_tja_1400,bench_stall_duty_pct,30.8
pipal_tja_1400,bench_two_row_pair_cycles,1056
pipal_tja_1400,bench_two_row_stall_cycles,0
pipal_tja_1400,bench_workload_stall_cycles,0
pipal_tja_1400,cell_area_um2,9039.45
pipal_tja_1400,core_area_um2,19225.4
pipal_tja_1400,die_area_um2,20477.4
pipal_tja_1400,excepted_endpoints,1208
pipal_tja_1400,exceptions,16
pipal_tja_1400,hold_slack_ns,0.013214
pipal_tja_1400,max_delays_ns,0.714285
pipal_tja_1400,period_ns,0.714285
pipal_tja_1400,power_mw,73.0448
pipal_tja_1400,setup_slack_ns,0.028823
pipal_tja_1400,synth_cells,45669
pipal_tja_1400,timed_endpoints,63292
pipal_tja_1400,wire_length_um,272295
pipal_tja_compact,bench_burst_stall_cycles,1779
pipal_tja_compact,bench_duplicate_pairs,0
pipal_tja_compact,bench_lost_pairs,0
pipal_tja_compact,bench_pair_cycles,1055.9
pipal_tja_compact,bench_row_zero_pair_cycles,1056
pipal_tja_compact,bench_row_zero_stall_cycles,0
pipal_tja_compact,bench_short_outer_pair_cycles,792
pipal_tja_compact,bench_stall_duty_pct,30.81
pipal_tja_compact,bench_two_row_pair_cycles,1056
pipal_tja_compact,bench_two_row_stall_cycles,0
pipal_tja_compact,bench_workload_stall_cycles,0
pipal_tja_compact,cell_area_um2,9030.66
pipal_tja_compact,core_area_um2,15967
pipal_tja_compact,die_area_um2,17109.8
pipal_tja_compact,die_aspect,1.6
pipal_tja_compact,excepted_endpoints,1208
pipal_tja_compact,exceptions,16
pipal_tja_compact,hold_slack_ns,0.013088
pipal_tja_compact,max_delays_ns,0.833333
pipal_tja_compact,period_ns,0.833333
pipal_tja_compact,power_mw,63.1805
pipal_tja_compact,setup_slack_ns,0.048871
pipal_tja_compact,synth_cells,44428
pipal_tja_compact,timed_endpoints,63472
pipal_tja_compact,wire_length_um,259100
pipal_tja_eco,bench_burst_stall_cycles,1779
pipal_tja_eco,bench_duplicate_pairs,0
pipal_tja_eco,bench_lost_pairs,0
pipal_tja_eco,bench_pair_cycles,1055.9
pipal_tja_eco,bench_row_zero_pair_cycles,1056
pipal_tja_eco,bench_row_zero_stall_cycles,0
pipal_tja_eco,bench_short_outer_pair_cycles,792
pipal_tja_eco,bench_stall_duty_pct,30.81
pipal_tja_eco,bench_two_row_pair_cycles,1056
pipal_tja_eco,bench_two_row_stall_cycles,0
pipal_tja_eco,bench_workload_stall_cycles,0
pipal_tja_eco,cell_area_um2,8924.87
pipal_tja_eco,core_area_um2,19225.4
pipal_tja_eco,die_area_um2,20477.4
pipal_tja_eco,excepted_endpoints,1208
pipal_tja_eco,exceptions,16
pipal_tja_eco,hold_slack_ns,0.013489
pipal_tja_eco,max_delays_ns,0.833333
pipal_tja_eco,period_ns,0.833333
pipal_tja_eco,power_mw,62.975
pipal_tja_eco,setup_slack_ns,0.043144
pipal_tja_eco,synth_cells,44428
pipal_tja_eco,timed_endpoints,63292
pipal_tja_eco,wire_length_um,269422
pipal_tja_lowpower,bench_any_cycles,33882
pipal_tja_lowpower,bench_any_duplicate_pairs,0
pipal_tja_lowpower,bench_any_lost_pairs,0
pipal_tja_lowpower,bench_any_stall_duty_pct,92.58
pipal_tja_lowpower,bench_burst_stall_cycles,1779
pipal_tja_lowpower,bench_duplicate_pairs,0
pipal_tja_lowpower,bench_lost_pairs,0
pipal_tja_lowpower,bench_pair_cycles,1055.9
pipal_tja_lowpower,bench_row_zero_pair_cycles,1056
pipal_tja_lowpower,bench_row_zero_stall_cycles,0
pipal_tja_lowpower,bench_short_outer_pair_cycles,792
pipal_tja_lowpower,bench_stall_duty_pct,30.81
pipal_tja_lowpower,bench_two_row_pair_cycles,1056
pipal_tja_lowpower,bench_two_row_stall_cycles,0
pipal_tja_lowpower,bench_workload_stall_cycles,0
pipal_tja_lowpower,cell_area_um2,8848.59
pipal_tja_lowpower,cell_power_mw,14.4886
pipal_tja_lowpower,core_area_um2,15967
pipal_tja_lowpower,die_area_um2,17109.8
pipal_tja_lowpower,excepted_endpoints,1208
pipal_tja_lowpower,exceptions,16
pipal_tja_lowpower,hold_slack_ns,0.013435
pipal_tja_lowpower,max_delays_ns,0.833333
pipal_tja_lowpower,period_ns,0.833333
pipal_tja_lowpower,power_mw,61.1468
pipal_tja_lowpower,setup_slack_ns,0.042919
pipal_tja_lowpower,synth_cells,43702
pipal_tja_lowpower,timed_endpoints,63692
pipal_tja_lowpower,wire_length_um,255868
pipal_tja_metal,bench_any_cycles,33882
pipal_tja_metal,bench_any_duplicate_pairs,0
pipal_tja_metal,bench_any_lost_pairs,0
pipal_tja_metal,bench_any_stall_duty_pct,92.58
pipal_tja_metal,bench_burst_stall_cycles,1779
pipal_tja_metal,bench_duplicate_pairs,0
pipal_tja_metal,bench_lost_pairs,0
pipal_tja_metal,bench_pair_cycles,1055.9
pipal_tja_metal,bench_row_zero_pair_cycles,1056
pipal_tja_metal,bench_row_zero_stall_cycles,0
pipal_tja_metal,bench_short_outer_pair_cycles,792
pipal_tja_metal,bench_stall_duty_pct,30.81
pipal_tja_metal,bench_two_row_pair_cycles,1056
pipal_tja_metal,bench_two_row_stall_cycles,0
pipal_tja_metal,bench_workload_stall_cycles,0
pipal_tja_metal,cell_area_um2,9030.66
pipal_tja_metal,core_area_um2,15967
pipal_tja_metal,die_area_um2,17109.8
pipal_tja_metal,excepted_endpoints,1208
pipal_tja_metal,exceptions,16
pipal_tja_metal,hold_slack_ns,0.013088
pipal_tja_metal,max_delays_ns,0.833333
pipal_tja_metal,period_ns,0.833333
pipal_tja_metal,power_mw,63.1808
pipal_tja_metal,setup_slack_ns,0.048871
pipal_tja_metal,synth_cells,44258
pipal_tja_metal,timed_endpoints,63472
pipal_tja_metal,wire_length_um,259209
