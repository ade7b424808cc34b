name,figure,value
ppe_tile,bench_cycles,40960
ppe_tile,bench_finalize_cycles,12533
ppe_tile,bench_idle_beats_per_kcycle,0
ppe_tile,bench_idle_bus_subcarriers_per_kcycle,800
ppe_tile,bench_idle_end_ns,58509
ppe_tile,bench_idle_probe_subcarriers_per_kcycle,0
ppe_tile,bench_idle_start_ns,18509
ppe_tile,bench_idle_window_cycles,40960
ppe_tile,bench_two_channel_beats_per_kcycle,200
ppe_tile,bench_two_channel_bus_subcarriers_per_kcycle,800
ppe_tile,bench_two_channel_cycles,40960
ppe_tile,bench_two_channel_end_ns,52751
ppe_tile,bench_two_channel_probe_subcarriers_per_kcycle,197
ppe_tile,bench_two_channel_round_cycles_ch1,40960
ppe_tile,bench_two_channel_round_cycles_ch4,40960
ppe_tile,bench_two_channel_rounds_ch1,1
ppe_tile,bench_two_channel_rounds_ch4,1
ppe_tile,bench_two_channel_start_ns,12751
ppe_tile,bench_two_channel_window_cycles,40960
ppe_tile,bench_workload_beats_per_kcycle,650
ppe_tile,bench_workload_bus_subcarriers_per_kcycle,800
ppe_tile,bench_workload_end_ns,60751
ppe_tile,bench_workload_probe_subcarriers_per_kcycle,795
ppe_tile,bench_workload_responses,29
ppe_tile,bench_workload_round_cycles_ch0,40960
ppe_tile,bench_workload_round_cycles_ch1,40960
ppe_tile,bench_workload_round_cycles_ch2,20480
ppe_tile,bench_workload_round_cycles_ch3,40960
ppe_tile,bench_workload_round_cycles_ch4,40960
ppe_tile,bench_workload_round_cycles_ch5,20480
ppe_tile,bench_workload_round_cycles_ch6,40960
ppe_tile,bench_workload_round_cycles_ch7,20480
ppe_tile,bench_workload_rounds_ch0,1
ppe_tile,bench_workload_rounds_ch1,1
ppe_tile,bench_workload_rounds_ch2,2
ppe_tile,bench_workload_rounds_ch3,1
ppe_tile,bench_workload_rounds_ch4,1
ppe_tile,bench_workload_rounds_ch5,2
ppe_tile,bench_workload_rounds_ch6,1
ppe_tile,bench_workload_rounds_ch7,2
ppe_tile,bench_workload_start_ns,20751
ppe_tile,bench_workload_window_cycles,40960
ppe_tile,cell_area_um2,6257.37
ppe_tile,core_area_um2,23470.7
ppe_tile,die_area_um2,23806.5
ppe_tile,excepted_endpoints,340
ppe_tile,exceptions,16
ppe_tile,hold_slack_ns,0.017334
ppe_tile,max_delays_ns,0.976562
ppe_tile,period_ns,0.976562
ppe_tile,power_mw,28.5261
ppe_tile,setup_slack_ns,0.045371
ppe_tile,synth_cells,36517
ppe_tile,timed_endpoints,30180
ppe_tile,wire_length_um,279189
ppe_tile-eco,bench_cycles,40960
ppe_tile-eco,bench_finalize_cycles,12533
ppe_tile-eco,bench_idle_beats_per_kcycle,0
ppe_tile-eco,bench_idle_bus_subcarriers_per_kcycle,800
ppe_tile-eco,bench_idle_end_ns,58509
ppe_tile-eco,bench_idle_probe_subcarriers_per_kcycle,0
ppe_tile-eco,bench_idle_start_ns,18509
ppe_tile-eco,bench_idle_window_cycles,40960
ppe_tile-eco,bench_two_channel_beats_per_kcycle,200
ppe_tile-eco,bench_two_channel_bus_subcarriers_per_kcycle,800
ppe_tile-eco,bench_two_channel_cycles,40960
ppe_tile-eco,bench_two_channel_end_ns,52751
ppe_tile-eco,bench_two_channel_probe_subcarriers_per_kcycle,197
ppe_tile-eco,bench_two_channel_round_cycles_ch1,40960
ppe_tile-eco,bench_two_channel_round_cycles_ch4,40960
ppe_tile-eco,bench_two_channel_rounds_ch1,1
ppe_tile-eco,bench_two_channel_rounds_ch4,1
ppe_tile-eco,bench_two_channel_start_ns,12751
ppe_tile-eco,bench_two_channel_window_cycles,40960
ppe_tile-eco,bench_workload_beats_per_kcycle,650
ppe_tile-eco,bench_workload_bus_subcarriers_per_kcycle,800
ppe_tile-eco,bench_workload_end_ns,60751
ppe_tile-eco,bench_workload_probe_subcarriers_per_kcycle,795
ppe_tile-eco,bench_workload_responses,29
ppe_tile-eco,bench_workload_round_cycles_ch0,40960
ppe_tile-eco,bench_workload_round_cycles_ch1,40960
ppe_tile-eco,bench_workload_round_cycles_ch2,20480
ppe_tile-eco,bench_workload_round_cycles_ch3,40960
ppe_tile-eco,bench_workload_round_cycles_ch4,40960
ppe_tile-eco,bench_workload_round_cycles_ch5,20480
ppe_tile-eco,bench_workload_round_cycles_ch6,40960
ppe_tile-eco,bench_workload_round_cycles_ch7,20480
ppe_tile-eco,bench_workload_rounds_ch0,1
ppe_tile-eco,bench_workload_rounds_ch1,1
ppe_tile-eco,bench_workload_rounds_ch2,2
ppe_tile-eco,bench_workload_rounds_ch3,1
ppe_tile-eco,bench_workload_rounds_ch4,1
ppe_tile-eco,bench_workload_rounds_ch5,2
ppe_tile-eco,bench_workload_rounds_ch6,1
ppe_tile-eco,bench_workload_rounds_ch7,2
ppe_tile-eco,bench_workload_start_ns,20751
ppe_tile-eco,bench_workload_window_cycles,40960
ppe_tile-eco,cell_area_um2,5985.59
ppe_tile-eco,core_area_um2,23470.7
ppe_tile-eco,die_area_um2,23806.5
ppe_tile-eco,excepted_endpoints,340
ppe_tile-eco,exceptions,16
ppe_tile-eco,hold_slack_ns,0.008987
ppe_tile-eco,max_delays_ns,0.976562
ppe_tile-eco,period_ns,0.976562
ppe_tile-eco,power_mw,28.5047
ppe_tile-eco,setup_slack_ns,0.034749
ppe_tile-eco,synth_cells,36330
ppe_tile-eco,timed_endpoints,30174
ppe_tile-eco,wire_length_um,270294
ppe_top,bench_cycles,40960
ppe_top,bench_finalize_cycles,12533
ppe_top,bench_idle_beats_per_kcycle,0
ppe_top,bench_idle_bus_subcarriers_per_kcycle,800
ppe_top,bench_idle_end_ns,58509
ppe_top,bench_idle_probe_subcarriers_per_kcycle,0
ppe_top,bench_idle_start_ns,18509
ppe_top,bench_idle_window_cycles,40960
ppe_top,bench_two_channel_beats_per_kcycle,200
ppe_top,bench_two_channel_bus_subcarriers_per_kcycle,800
ppe_top,bench_two_channel_cycles,40960
ppe_top,bench_two_channel_end_ns,52751
ppe_top,bench_two_channel_probe_subcarriers_per_kcycle,197
ppe_top,bench_two_channel_round_cycles_ch1,40960
ppe_top,bench_two_channel_round_cycles_ch4,40960
ppe_top,bench_two_channel_rounds_ch1,1
ppe_top,bench_two_channel_rounds_ch4,1
ppe_top,bench_two_channel_start_ns,12751
ppe_top,bench_two_channel_window_cycles,40960
ppe_top,bench_workload_beats_per_kcycle,650
ppe_top,bench_workload_bus_subcarriers_per_kcycle,800
ppe_top,bench_workload_end_ns,60751
ppe_top,bench_workload_probe_subcarriers_per_kcycle,795
ppe_top,bench_workload_responses,29
ppe_top,bench_workload_round_cycles_ch0,40960
ppe_top,bench_workload_round_cycles_ch1,40960
ppe_top,bench_workload_round_cycles_ch2,20480
ppe_top,bench_workload_round_cycles_ch3,40960
ppe_top,bench_workload_round_cycles_ch4,40960
ppe_top,bench_workload_round_cycles_ch5,20480
ppe_top,bench_workload_round_cycles_ch6,40960
ppe_top,bench_workload_round_cycles_ch7,20480
ppe_top,bench_workload_rounds_ch0,1
ppe_top,bench_workload_rounds_ch1,1
ppe_top,bench_workload_rounds_ch2,2
ppe_top,bench_workload_rounds_ch3,1
ppe_top,bench_workload_rounds_ch4,1
ppe_top,bench_workload_rounds_ch5,2
ppe_top,bench_workload_rounds_ch6,1
ppe_top,bench_workload_rounds_ch7,2
ppe_top,bench_workload_start_ns,20751
ppe_top,bench_workload_window_cycles,40960
ppe_top,cell_area_um2,2756.93
ppe_top,core_area_um2,73122.1
ppe_top,die_area_um2,285360
ppe_top,excepted_endpoints,192
ppe_top,exceptions,16
ppe_top,hold_slack_ns,0.017263
ppe_top,max_delays_ns,0.976562
ppe_top,period_ns,0.976562
ppe_top,power_mw,247.627
ppe_top,setup_slack_ns,0.02777
ppe_top,synth_cells,7518
ppe_top,timed_endpoints,16186
ppe_top,wire_length_um,460128
ppe_top-eco,bench_cycles,40960
ppe_top-eco,bench_finalize_cycles,12533
ppe_top-eco,bench_idle_beats_per_kcycle,0
ppe_top-eco,bench_idle_bus_subcarriers_per_kcycle,800
ppe_top-eco,bench_idle_end_ns,58509
ppe_top-eco,bench_idle_probe_subcarriers_per_kcycle,0
ppe_top-eco,bench_idle_start_ns,18509
ppe_top-eco,bench_idle_window_cycles,40960
ppe_top-eco,bench_two_channel_beats_per_kcycle,200
ppe_top-eco,bench_two_channel_bus_subcarriers_per_kcycle,800
ppe_top-eco,bench_two_channel_cycles,40960
ppe_top-eco,bench_two_channel_end_ns,52751
ppe_top-eco,bench_two_channel_probe_subcarriers_per_kcycle,197
ppe_top-eco,bench_two_channel_round_cycles_ch1,40960
ppe_top-eco,bench_two_channel_round_cycles_ch4,40960
ppe_top-eco,bench_two_channel_rounds_ch1,1
ppe_top-eco,bench_two_channel_rounds_ch4,1
ppe_top-eco,bench_two_channel_start_ns,12751
ppe_top-eco,bench_two_channel_window_cycles,40960
ppe_top-eco,bench_workload_beats_per_kcycle,650
ppe_top-eco,bench_workload_bus_subcarriers_per_kcycle,800
ppe_top-eco,bench_workload_end_ns,60751
ppe_top-eco,bench_workload_probe_subcarriers_per_kcycle,795
ppe_top-eco,bench_workload_responses,29
ppe_top-eco,bench_workload_round_cycles_ch0,40960
ppe_top-eco,bench_workload_round_cycles_ch1,40960
ppe_top-eco,bench_workload_round_cycles_ch2,20480
ppe_top-eco,bench_workload_round_cycles_ch3,40960
ppe_top-eco,bench_workload_round_cycles_ch4,40960
ppe_top-eco,bench_workload_round_cycles_ch5,20480
ppe_top-eco,bench_workload_round_cycles_ch6,40960
ppe_top-eco,bench_workload_round_cycles_ch7,20480
ppe_top-eco,bench_workload_rounds_ch0,1
ppe_top-eco,bench_workload_rounds_ch1,1
ppe_top-eco,bench_workload_rounds_ch2,2
ppe_top-eco,bench_workload_rounds_ch3,1
ppe_top-eco,bench_workload_rounds_ch4,1
ppe_top-eco,bench_workload_rounds_ch5,2
ppe_top-eco,bench_workload_rounds_ch6,1
ppe_top-eco,bench_workload_rounds_ch7,2
ppe_top-eco,bench_workload_start_ns,20751
ppe_top-eco,bench_workload_window_cycles,40960
ppe_top-eco,cell_area_um2,2802.14
ppe_top-eco,core_area_um2,73122.1
ppe_top-eco,die_area_um2,285360
ppe_top-eco,excepted_endpoints,192
ppe_top-eco,exceptions,16
ppe_top-eco,hold_slack_ns,0.014236
ppe_top-eco,max_delays_ns,0.976562
ppe_top-eco,period_ns,0.976562
ppe_top-eco,power_mw,247.822
ppe_top-eco,setup_slack_ns,0.040685
ppe_top-eco,synth_cells,7404
ppe_top-eco,timed_endpoints,16084
ppe_top-eco,wire_length_um,466858
