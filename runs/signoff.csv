name,figure,value
ppe_tile,bench_cycles,92418
ppe_tile,bench_finalize_cycles,12533
ppe_tile,bench_idle_end_ns,23931
ppe_tile,bench_idle_start_ns,493
ppe_tile,bench_two_channel_cycles,76054
ppe_tile,bench_two_channel_end_ns,84976
ppe_tile,bench_two_channel_start_ns,10704
ppe_tile,bench_workload_beats_per_kcycle,842
ppe_tile,bench_workload_end_ns,92987
ppe_tile,bench_workload_probe_subcarriers_per_kcycle,990
ppe_tile,bench_workload_responses,29
ppe_tile,bench_workload_start_ns,2735
ppe_tile,cell_area_um2,5960.61
ppe_tile,core_area_um2,23470.7
ppe_tile,die_area_um2,23806.5
ppe_tile,excepted_endpoints,340
ppe_tile,exceptions,16
ppe_tile,hold_slack_ns,0.010179
ppe_tile,max_delays_ns,0.976562
ppe_tile,period_ns,0.976562
ppe_tile,power_mw,29.4244
ppe_tile,setup_slack_ns,0.033231
ppe_tile,synth_cells,36559
ppe_tile,timed_endpoints,30104
ppe_tile,wire_length_um,268947
ppe_top,bench_cycles,92418
ppe_top,bench_finalize_cycles,12533
ppe_top,bench_idle_end_ns,23931
ppe_top,bench_idle_start_ns,493
ppe_top,bench_two_channel_cycles,76054
ppe_top,bench_two_channel_end_ns,84976
ppe_top,bench_two_channel_start_ns,10704
ppe_top,bench_workload_beats_per_kcycle,842
ppe_top,bench_workload_end_ns,92987
ppe_top,bench_workload_probe_subcarriers_per_kcycle,990
ppe_top,bench_workload_responses,29
ppe_top,bench_workload_start_ns,2735
ppe_top,cell_area_um2,2846.91
ppe_top,core_area_um2,73122.1
ppe_top,die_area_um2,285360
ppe_top,excepted_endpoints,192
ppe_top,exceptions,16
ppe_top,hold_slack_ns,0.012048
ppe_top,max_delays_ns,0.976562
ppe_top,period_ns,0.976562
ppe_top,power_mw,248.201
ppe_top,setup_slack_ns,0.049153
ppe_top,synth_cells,7353
ppe_top,timed_endpoints,16046
ppe_top,wire_length_um,461910
