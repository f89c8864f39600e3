name,figure,value
lag,bench_ack_errors,3
lag,bench_block_cycles,30.81
lag,bench_cycles,14203
lag,bench_lane0_share_percent,49
lag,bench_lane1_share_percent,25
lag,bench_lane2_longest_gap,263
lag,bench_lane2_share_percent,13
lag,bench_lane3_share_percent,12
lag,bench_m_axis_burst_words,820
lag,bench_m_axis_words_per_cycle,0.85
lag,bench_steady_end_ns,111245
lag,bench_steady_start_ns,32397
lag,bench_tx_copies_per_block,1.093
lag,cell_area_um2,803263
lag,core_area_um2,6.15681e+06
lag,die_area_um2,6.26438e+06
lag,excepted_endpoints,4880
lag,exceptions,21
lag,hold_slack_ns,0.077534
lag,max_delays_ns,12.8
lag,period_ns,12.8
lag,power_mw,137.95
lag,setup_slack_ns,0.102529
lag,synth_cells,49202
lag,timed_endpoints,52565
lag,wire_length_um,6.96249e+06
lag_late,bench_ack_errors,3
lag_late,bench_block_cycles,30.81
lag_late,bench_cycles,14203
lag_late,bench_lane0_share_percent,49
lag_late,bench_lane1_share_percent,25
lag_late,bench_lane2_longest_gap,263
lag_late,bench_lane2_share_percent,13
lag_late,bench_lane3_share_percent,12
lag_late,bench_m_axis_burst_words,820
lag_late,bench_m_axis_words_per_cycle,0.85
lag_late,bench_steady_end_ns,111245
lag_late,bench_steady_start_ns,32397
lag_late,bench_tx_copies_per_block,1.093
lag_late,cell_area_um2,843132
lag_late,core_area_um2,6.15681e+06
lag_late,die_area_um2,6.26438e+06
lag_late,excepted_endpoints,4880
lag_late,exceptions,21
lag_late,hold_slack_ns,0.055096
lag_late,max_delays_ns,12.8
lag_late,period_ns,12.8
lag_late,power_mw,141.182
lag_late,setup_slack_ns,0.066539
lag_late,synth_cells,51055
lag_late,timed_endpoints,52565
lag_late,wire_length_um,7.11031e+06
