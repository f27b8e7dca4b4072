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
anser_top,bench_lines_per_kcycle,969
anser_top,bench_one_bank_lines_per_kcycle,503
anser_top,bench_strided_lines_per_kcycle,996
anser_top,cell_area_um2,8842.1
anser_top,core_area_um2,69359.2
anser_top,die_area_um2,69788.6
anser_top,excepted_endpoints,394
anser_top,exceptions,20
anser_top,hold_slack_ns,0.004618
anser_top,max_delays_ns,13
anser_top,period_ns,1
anser_top,power_mw,305.619
anser_top,setup_slack_ns,0.008997
anser_top,synth_cells,37168
anser_top,timed_endpoints,52297
anser_top,wire_length_um,641611
