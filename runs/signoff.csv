name,figure,value
eco_slice_stream,bench_commit_stores_per_kcycle,2000
eco_slice_stream,bench_low_credit_release_delay_cycles,75
eco_slice_stream,bench_new_line_stores_per_kcycle,1692
eco_slice_stream,bench_release_latency_cycles,7
eco_slice_stream,cell_area_um2,4800.65
eco_slice_stream,core_area_um2,10487.1
eco_slice_stream,die_area_um2,10487.1
eco_slice_stream,excepted_endpoints,0
eco_slice_stream,exceptions,4
eco_slice_stream,hold_slack_ns,0.006785
eco_slice_stream,period_ns,1.111
eco_slice_stream,power_mw,16.9496
eco_slice_stream,setup_slack_ns,0.049103
eco_slice_stream,synth_cells,23057
eco_slice_stream,timed_endpoints,30913
eco_slice_stream,wire_length_um,182722
eco_top_ready,bench_commit_stores_per_kcycle,2000
eco_top_ready,bench_low_credit_release_delay_cycles,75
eco_top_ready,bench_new_line_stores_per_kcycle,1692
eco_top_ready,bench_release_latency_cycles,7
eco_top_ready,cell_area_um2,2473.42
eco_top_ready,core_area_um2,61524.4
eco_top_ready,die_area_um2,62403.4
eco_top_ready,excepted_endpoints,914
eco_top_ready,exceptions,21
eco_top_ready,hold_slack_ns,0.0073
eco_top_ready,max_delays_ns,11.111
eco_top_ready,period_ns,1.111
eco_top_ready,power_mw,76.1967
eco_top_ready,setup_slack_ns,0.075505
eco_top_ready,synth_cells,7026
eco_top_ready,timed_endpoints,17499
eco_top_ready,wire_length_um,247271
sdu_slice,bench_commit_stores_per_kcycle,2000
sdu_slice,bench_low_credit_release_delay_cycles,75
sdu_slice,bench_new_line_stores_per_kcycle,1692
sdu_slice,bench_release_latency_cycles,7
sdu_slice,cell_area_um2,4666.42
sdu_slice,core_area_um2,10487.1
sdu_slice,die_area_um2,10487.1
sdu_slice,excepted_endpoints,0
sdu_slice,exceptions,4
sdu_slice,hold_slack_ns,0.007298
sdu_slice,period_ns,1.25
sdu_slice,power_mw,33.7497
sdu_slice,setup_slack_ns,0.04835
sdu_slice,synth_cells,22468
sdu_slice,timed_endpoints,30885
sdu_slice,wire_length_um,188024
sdu_slice_900,bench_commit_stores_per_kcycle,2000
sdu_slice_900,bench_full_l1d_commit_stores_per_kcycle,2000
sdu_slice_900,bench_full_l1d_new_line_stores_per_kcycle,1688
sdu_slice_900,bench_full_l1d_two_per_line_stores_per_kcycle,2000
sdu_slice_900,bench_low_credit_release_delay_cycles,75
sdu_slice_900,bench_new_line_stores_per_kcycle,1693
sdu_slice_900,bench_release_latency_cycles,7
sdu_slice_900,cell_area_um2,4800.65
sdu_slice_900,core_area_um2,10487.1
sdu_slice_900,die_area_um2,10487.1
sdu_slice_900,excepted_endpoints,0
sdu_slice_900,exceptions,4
sdu_slice_900,hold_slack_ns,0.006831
sdu_slice_900,period_ns,1.111
sdu_slice_900,power_mw,16.939
sdu_slice_900,setup_slack_ns,0.050156
sdu_slice_900,synth_cells,23103
sdu_slice_900,timed_endpoints,30905
sdu_slice_900,wire_length_um,182472
sdu_top,bench_commit_stores_per_kcycle,2000
sdu_top,bench_low_credit_release_delay_cycles,75
sdu_top,bench_new_line_stores_per_kcycle,1692
sdu_top,bench_release_latency_cycles,7
sdu_top,cell_area_um2,2385.94
sdu_top,core_area_um2,61524.4
sdu_top,die_area_um2,62403.4
sdu_top,excepted_endpoints,914
sdu_top,exceptions,21
sdu_top,hold_slack_ns,0.008569
sdu_top,max_delays_ns,11.25
sdu_top,period_ns,1.25
sdu_top,power_mw,142.43
sdu_top,setup_slack_ns,0.113137
sdu_top,synth_cells,7081
sdu_top,timed_endpoints,17497
sdu_top,wire_length_um,247392
sdu_top_900,bench_commit_stores_per_kcycle,2000
sdu_top_900,bench_full_l1d_commit_stores_per_kcycle,2000
sdu_top_900,bench_full_l1d_new_line_stores_per_kcycle,1688
sdu_top_900,bench_full_l1d_two_per_line_stores_per_kcycle,2000
sdu_top_900,bench_low_credit_release_delay_cycles,75
sdu_top_900,bench_new_line_stores_per_kcycle,1693
sdu_top_900,bench_release_latency_cycles,7
sdu_top_900,cell_area_um2,2492.29
sdu_top_900,core_area_um2,61524.4
sdu_top_900,die_area_um2,62403.4
sdu_top_900,excepted_endpoints,914
sdu_top_900,exceptions,21
sdu_top_900,hold_slack_ns,0.008396
sdu_top_900,max_delays_ns,11.111
sdu_top_900,period_ns,1.111
sdu_top_900,power_mw,77.4873
sdu_top_900,setup_slack_ns,0.07366
sdu_top_900,synth_cells,7019
sdu_top_900,timed_endpoints,17583
sdu_top_900,wire_length_um,253925
sdu_tracker,bench_commit_stores_per_kcycle,2000
sdu_tracker,bench_low_credit_release_delay_cycles,75
sdu_tracker,bench_new_line_stores_per_kcycle,1692
sdu_tracker,bench_release_latency_cycles,7
sdu_tracker,cell_area_um2,3519.45
sdu_tracker,core_area_um2,6117.48
sdu_tracker,die_area_um2,6117.48
sdu_tracker,excepted_endpoints,0
sdu_tracker,exceptions,4
sdu_tracker,hold_slack_ns,0.00602
sdu_tracker,period_ns,1.25
sdu_tracker,power_mw,3.11566
sdu_tracker,setup_slack_ns,0.038422
sdu_tracker,synth_cells,20689
sdu_tracker,timed_endpoints,17219
sdu_tracker,wire_length_um,176511
sdu_tracker_900,bench_commit_stores_per_kcycle,2000
sdu_tracker_900,bench_full_l1d_commit_stores_per_kcycle,2000
sdu_tracker_900,bench_full_l1d_new_line_stores_per_kcycle,1688
sdu_tracker_900,bench_full_l1d_two_per_line_stores_per_kcycle,2000
sdu_tracker_900,bench_low_credit_release_delay_cycles,75
sdu_tracker_900,bench_new_line_stores_per_kcycle,1693
sdu_tracker_900,bench_release_latency_cycles,7
sdu_tracker_900,cell_area_um2,4722.8
sdu_tracker_900,core_area_um2,6117.48
sdu_tracker_900,die_area_um2,6117.48
sdu_tracker_900,excepted_endpoints,0
sdu_tracker_900,exceptions,4
sdu_tracker_900,hold_slack_ns,0.006042
sdu_tracker_900,period_ns,1.111
sdu_tracker_900,power_mw,4.87573
sdu_tracker_900,setup_slack_ns,0.028852
sdu_tracker_900,synth_cells,26508
sdu_tracker_900,timed_endpoints,18579
sdu_tracker_900,wire_length_um,232170
