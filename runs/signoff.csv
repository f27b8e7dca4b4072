name,figure,value
anser_slice,bench_latency_cycles,16
anser_slice,bench_lines_per_kcycle,998
anser_slice,bench_one_bank_lines_per_kcycle,504
anser_slice,bench_strided_lines_per_kcycle,996
anser_slice,cell_area_um2,3775.88
anser_slice,core_area_um2,9918.95
anser_slice,die_area_um2,9951.26
anser_slice,excepted_endpoints,0
anser_slice,exceptions,4
anser_slice,hold_slack_ns,0.002891
anser_slice,period_ns,1
anser_slice,power_mw,65.3312
anser_slice,setup_slack_ns,0.008759
anser_slice,synth_cells,22252
anser_slice,timed_endpoints,18972
anser_slice,wire_length_um,247450
anser_top,bench_latency_cycles,16
anser_top,bench_lines_per_kcycle,1000
anser_top,bench_md_rate_alternating,1000
anser_top,bench_md_rate_interleaved_3_layout_0,1000
anser_top,bench_md_rate_interleaved_3_layout_1,1000
anser_top,bench_md_rate_interleaved_3_layout_2,1000
anser_top,bench_md_rate_interleaved_4_layout_0,1000
anser_top,bench_md_rate_interleaved_4_layout_1,999
anser_top,bench_md_rate_interleaved_4_layout_2,1000
anser_top,bench_md_rate_interleaved_6_layout_0,1000
anser_top,bench_md_rate_interleaved_6_layout_1,1000
anser_top,bench_md_rate_interleaved_6_layout_2,1000
anser_top,bench_md_rate_interleaved_8_eight_in_one_bank,984
anser_top,bench_md_rate_interleaved_8_layout_0,1000
anser_top,bench_md_rate_interleaved_8_layout_1,1000
anser_top,bench_md_rate_interleaved_8_layout_2,1000
anser_top,bench_md_rate_interleaved_8_seven_in_one_bank,998
anser_top,bench_md_rate_lines_per_kcycle,984
anser_top,bench_md_rate_random,1000
anser_top,bench_md_rate_step_2,1000
anser_top,bench_md_rate_step_2_mixed,1000
anser_top,bench_md_rate_step_2_paired,1000
anser_top,bench_md_rate_step_4,1000
anser_top,bench_md_rate_step_4_mixed,997
anser_top,bench_md_rate_step_4_paired,1000
anser_top,bench_md_rate_step_8,1000
anser_top,bench_md_rate_step_8_mixed,1000
anser_top,bench_md_rate_step_8_paired,1000
anser_top,bench_md_rate_streams_0,1000
anser_top,bench_md_rate_streams_1,999
anser_top,bench_one_bank_lines_per_kcycle,505
anser_top,bench_strided_lines_per_kcycle,996
anser_top,cell_area_um2,10200.3
anser_top,core_area_um2,69359.2
anser_top,die_area_um2,69788.6
anser_top,excepted_endpoints,420
anser_top,exceptions,20
anser_top,hold_slack_ns,0.004844
anser_top,max_delays_ns,13
anser_top,period_ns,1
anser_top,power_mw,310.131
anser_top,setup_slack_ns,0.008754
anser_top,synth_cells,42424
anser_top,timed_endpoints,59089
anser_top,wire_length_um,692611
