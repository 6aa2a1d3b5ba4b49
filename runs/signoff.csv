name,figure,value
epoch_engine,bench_bank_snoop_go_rate_pct,100
epoch_engine,bench_bank_snoop_write_rate_pct,100
epoch_engine,bench_cycles,12339
epoch_engine,bench_desc_rate_pct,99.96
epoch_engine,bench_fence8_desc_rate_pct,100
epoch_engine,bench_flag_issue_cycles,150
epoch_engine,bench_flag_past_full_release_flag_cycles,43
epoch_engine,bench_flag_past_full_release_write_rate_pct,98.5
epoch_engine,bench_go_rate_pct,99.49
epoch_engine,bench_sequential_write_rate_pct,100
epoch_engine,bench_snoop_latency_cycles,5
epoch_engine,bench_write_latency_cycles,4
epoch_engine,bench_write_rate_pct,99.46
epoch_engine,cell_area_um2,5727.32
epoch_engine,core_area_um2,11734
epoch_engine,die_area_um2,12322.5
epoch_engine,excepted_endpoints,0
epoch_engine,exceptions,2
epoch_engine,hold_slack_ns,0.006676
epoch_engine,period_ns,1.25
epoch_engine,power_mw,37.0186
epoch_engine,setup_slack_ns,0.025741
epoch_engine,synth_cells,41302
epoch_engine,timed_endpoints,23886
epoch_engine,wire_length_um,296292
fence_tracker,bench_bank_snoop_go_rate_pct,100
fence_tracker,bench_bank_snoop_write_rate_pct,100
fence_tracker,bench_cycles,12339
fence_tracker,bench_desc_rate_pct,99.96
fence_tracker,bench_fence8_desc_rate_pct,100
fence_tracker,bench_flag_blocked_issue_rate_pct,100
fence_tracker,bench_flag_blocked_write_rate_pct,100
fence_tracker,bench_flag_issue_cycles,150
fence_tracker,bench_flag_past_full_release_flag_cycles,43
fence_tracker,bench_flag_past_full_release_write_rate_pct,98.5
fence_tracker,bench_flag_past_waiting_slice0_flag_cycles,43
fence_tracker,bench_flag_past_waiting_slice0_write_rate_pct,98
fence_tracker,bench_flag_past_waiting_slice3_flag_cycles,43
fence_tracker,bench_flag_past_waiting_slice3_write_rate_pct,98
fence_tracker,bench_flag_release_cycles_max,51
fence_tracker,bench_flag_release_cycles_min,49
fence_tracker,bench_flag_release_order_wait_cycles,44
fence_tracker,bench_flag_way_wait_128_issue_rate_pct,99.25
fence_tracker,bench_flag_way_wait_128_other_flag_cycles,43
fence_tracker,bench_flag_way_wait_128_other_flags,16
fence_tracker,bench_flag_way_wait_128_write_rate_pct,99.25
fence_tracker,bench_flag_way_wait_32_issue_rate_pct,100
fence_tracker,bench_flag_way_wait_32_other_flag_cycles,37
fence_tracker,bench_flag_way_wait_32_other_flags,62
fence_tracker,bench_flag_way_wait_32_write_rate_pct,100
fence_tracker,bench_flag_way_wait_48_issue_rate_pct,97.95
fence_tracker,bench_flag_way_wait_48_other_flag_cycles,43
fence_tracker,bench_flag_way_wait_48_other_flags,41
fence_tracker,bench_flag_way_wait_48_write_rate_pct,97.95
fence_tracker,bench_go_rate_pct,99.49
fence_tracker,bench_sequential_write_rate_pct,100
fence_tracker,bench_snoop_latency_cycles,5
fence_tracker,bench_write_latency_cycles,4
fence_tracker,bench_write_rate_pct,99.46
fence_tracker,cell_area_um2,1699.36
fence_tracker,core_area_um2,76457.3
fence_tracker,die_area_um2,86385.9
fence_tracker,excepted_endpoints,1124
fence_tracker,exceptions,9
fence_tracker,hold_slack_ns,0.010053
fence_tracker,max_delays_ns,1.25
fence_tracker,period_ns,1.25
fence_tracker,power_mw,199.29
fence_tracker,setup_slack_ns,0.015388
fence_tracker,synth_cells,8204
fence_tracker,timed_endpoints,8194
fence_tracker,wire_length_um,130508
fence_tracker_rev2,bench_bank_snoop_go_rate_pct,100
fence_tracker_rev2,bench_bank_snoop_write_rate_pct,100
fence_tracker_rev2,bench_cycles,12339
fence_tracker_rev2,bench_desc_rate_pct,99.96
fence_tracker_rev2,bench_fence8_desc_rate_pct,100
fence_tracker_rev2,bench_flag_blocked_issue_rate_pct,100
fence_tracker_rev2,bench_flag_blocked_write_rate_pct,100
fence_tracker_rev2,bench_flag_issue_cycles,150
fence_tracker_rev2,bench_flag_past_full_release_flag_cycles,43
fence_tracker_rev2,bench_flag_past_full_release_write_rate_pct,98.5
fence_tracker_rev2,bench_flag_past_waiting_slice0_flag_cycles,43
fence_tracker_rev2,bench_flag_past_waiting_slice0_write_rate_pct,98
fence_tracker_rev2,bench_flag_past_waiting_slice3_flag_cycles,43
fence_tracker_rev2,bench_flag_past_waiting_slice3_write_rate_pct,98
fence_tracker_rev2,bench_flag_release_cycles_max,51
fence_tracker_rev2,bench_flag_release_cycles_min,49
fence_tracker_rev2,bench_flag_release_order_wait_cycles,44
fence_tracker_rev2,bench_flag_way_wait_128_issue_rate_pct,99.25
fence_tracker_rev2,bench_flag_way_wait_128_other_flag_cycles,43
fence_tracker_rev2,bench_flag_way_wait_128_other_flags,16
fence_tracker_rev2,bench_flag_way_wait_128_write_rate_pct,99.25
fence_tracker_rev2,bench_flag_way_wait_32_issue_rate_pct,100
fence_tracker_rev2,bench_flag_way_wait_32_other_flag_cycles,37
fence_tracker_rev2,bench_flag_way_wait_32_other_flags,62
fence_tracker_rev2,bench_flag_way_wait_32_write_rate_pct,100
fence_tracker_rev2,bench_flag_way_wait_48_issue_rate_pct,97.95
fence_tracker_rev2,bench_flag_way_wait_48_other_flag_cycles,43
fence_tracker_rev2,bench_flag_way_wait_48_other_flags,41
fence_tracker_rev2,bench_flag_way_wait_48_write_rate_pct,97.95
fence_tracker_rev2,bench_go_rate_pct,99.49
fence_tracker_rev2,bench_sequential_write_rate_pct,100
fence_tracker_rev2,bench_snoop_latency_cycles,5
fence_tracker_rev2,bench_write_latency_cycles,4
fence_tracker_rev2,bench_write_rate_pct,99.46
fence_tracker_rev2,cell_area_um2,1699.17
fence_tracker_rev2,core_area_um2,76457.3
fence_tracker_rev2,die_area_um2,77675.5
fence_tracker_rev2,excepted_endpoints,1124
fence_tracker_rev2,exceptions,9
fence_tracker_rev2,hold_slack_ns,0.010005
fence_tracker_rev2,max_delays_ns,1.25
fence_tracker_rev2,period_ns,1.25
fence_tracker_rev2,power_mw,199.291
fence_tracker_rev2,setup_slack_ns,0.020069
fence_tracker_rev2,synth_cells,8204
fence_tracker_rev2,timed_endpoints,8194
fence_tracker_rev2,wire_length_um,130429
line_slice,bench_bank_snoop_go_rate_pct,100
line_slice,bench_bank_snoop_write_rate_pct,100
line_slice,bench_cycles,12339
line_slice,bench_desc_rate_pct,99.96
line_slice,bench_fence8_desc_rate_pct,100
line_slice,bench_flag_issue_cycles,150
line_slice,bench_flag_past_full_release_flag_cycles,43
line_slice,bench_flag_past_full_release_write_rate_pct,98.5
line_slice,bench_go_rate_pct,99.49
line_slice,bench_sequential_write_rate_pct,100
line_slice,bench_snoop_latency_cycles,5
line_slice,bench_write_latency_cycles,4
line_slice,bench_write_rate_pct,99.46
line_slice,cell_area_um2,3846.25
line_slice,core_area_um2,12534.8
line_slice,die_area_um2,13182.5
line_slice,excepted_endpoints,0
line_slice,exceptions,2
line_slice,hold_slack_ns,0.002439
line_slice,period_ns,1.25
line_slice,power_mw,39.5378
line_slice,setup_slack_ns,0.010628
line_slice,synth_cells,28447
line_slice,timed_endpoints,15538
line_slice,wire_length_um,233075
