name,figure,value
tdmr,bench_cycles,5621
tdmr,bench_samples_per_cycle,16
tdmr,bench_track_samples_per_cycle,2
tdmr,bench_window_end_ns,10176
tdmr,bench_window_start_ns,6659.6
tdmr,cell_area_um2,1909.51
tdmr,core_area_um2,108290
tdmr,die_area_um2,109455
tdmr,excepted_endpoints,1990
tdmr,exceptions,12
tdmr,hold_slack_ns,0.001973
tdmr,max_delays_ns,10.8888
tdmr,period_ns,0.8888
tdmr,power_mw,235.993
tdmr,setup_slack_ns,0.091878
tdmr,synth_cells,9508
tdmr,timed_endpoints,9236
tdmr,wire_length_um,107740
tdmr_asym,bench_cycles,5617
tdmr_asym,bench_samples_per_cycle,16
tdmr_asym,bench_track_samples_per_cycle,2
tdmr_asym,bench_window_end_ns,37599.3
tdmr_asym,bench_window_start_ns,34081
tdmr_asym,cell_area_um2,1901.26
tdmr_asym,core_area_um2,108290
tdmr_asym,die_area_um2,109455
tdmr_asym,excepted_endpoints,1990
tdmr_asym,exceptions,12
tdmr_asym,hold_slack_ns,0.000825
tdmr_asym,max_delays_ns,10.8888
tdmr_asym,period_ns,0.8888
tdmr_asym,power_mw,253.48
tdmr_asym,setup_slack_ns,0.114517
tdmr_asym,synth_cells,9508
tdmr_asym,timed_endpoints,9236
tdmr_asym,wire_length_um,108120
tdmr_asym_metal,bench_cycles,5617
tdmr_asym_metal,bench_samples_per_cycle,16
tdmr_asym_metal,bench_track_samples_per_cycle,2
tdmr_asym_metal,bench_window_end_ns,37599.3
tdmr_asym_metal,bench_window_start_ns,34081
tdmr_asym_metal,cell_area_um2,1945.31
tdmr_asym_metal,core_area_um2,108290
tdmr_asym_metal,die_area_um2,109455
tdmr_asym_metal,excepted_endpoints,1990
tdmr_asym_metal,exceptions,12
tdmr_asym_metal,hold_slack_ns,0.006134
tdmr_asym_metal,max_delays_ns,10.8888
tdmr_asym_metal,period_ns,0.8888
tdmr_asym_metal,power_mw,253.425
tdmr_asym_metal,setup_slack_ns,-0.05563
tdmr_asym_metal,synth_cells,9704
tdmr_asym_metal,timed_endpoints,9236
tdmr_asym_metal,wire_length_um,110458
tdmr_asym_relayout,bench_cycles,5617
tdmr_asym_relayout,bench_samples_per_cycle,16
tdmr_asym_relayout,bench_track_samples_per_cycle,2
tdmr_asym_relayout,bench_window_end_ns,37599.3
tdmr_asym_relayout,bench_window_start_ns,34081
tdmr_asym_relayout,cell_area_um2,2199.38
tdmr_asym_relayout,core_area_um2,108290
tdmr_asym_relayout,die_area_um2,109455
tdmr_asym_relayout,excepted_endpoints,2684
tdmr_asym_relayout,exceptions,12
tdmr_asym_relayout,hold_slack_ns,0.002095
tdmr_asym_relayout,max_delays_ns,10.8888
tdmr_asym_relayout,period_ns,0.8888
tdmr_asym_relayout,power_mw,254.885
tdmr_asym_relayout,setup_slack_ns,0.080616
tdmr_asym_relayout,synth_cells,11168
tdmr_asym_relayout,timed_endpoints,10990
tdmr_asym_relayout,wire_length_um,115357
tdmr_asym_stream,bench_cycles,5617
tdmr_asym_stream,bench_samples_per_cycle,16
tdmr_asym_stream,bench_track_samples_per_cycle,2
tdmr_asym_stream,bench_window_end_ns,37599.3
tdmr_asym_stream,bench_window_start_ns,34081
tdmr_asym_stream,cell_area_um2,2395.14
tdmr_asym_stream,core_area_um2,108290
tdmr_asym_stream,die_area_um2,109455
tdmr_asym_stream,excepted_endpoints,2844
tdmr_asym_stream,exceptions,12
tdmr_asym_stream,hold_slack_ns,0.00031
tdmr_asym_stream,max_delays_ns,10.8888
tdmr_asym_stream,period_ns,0.8888
tdmr_asym_stream,power_mw,4.99822
tdmr_asym_stream,setup_slack_ns,0.066905
tdmr_asym_stream,synth_cells,12584
tdmr_asym_stream,timed_endpoints,11310
tdmr_asym_stream,wire_length_um,121722
tdmr_metal,bench_cycles,5621
tdmr_metal,bench_samples_per_cycle,16
tdmr_metal,bench_track_samples_per_cycle,2
tdmr_metal,bench_window_end_ns,10176
tdmr_metal,bench_window_start_ns,6659.6
tdmr_metal,cell_area_um2,1953.56
tdmr_metal,core_area_um2,108290
tdmr_metal,die_area_um2,109455
tdmr_metal,excepted_endpoints,1990
tdmr_metal,exceptions,12
tdmr_metal,hold_slack_ns,0.001171
tdmr_metal,max_delays_ns,10.8888
tdmr_metal,period_ns,0.8888
tdmr_metal,power_mw,235.966
tdmr_metal,setup_slack_ns,0.001215
tdmr_metal,synth_cells,9704
tdmr_metal,timed_endpoints,9236
tdmr_metal,wire_length_um,110722
tdmr_relayout,bench_cycles,5621
tdmr_relayout,bench_samples_per_cycle,16
tdmr_relayout,bench_track_samples_per_cycle,2
tdmr_relayout,bench_window_end_ns,10176
tdmr_relayout,bench_window_start_ns,6659.6
tdmr_relayout,cell_area_um2,2208.67
tdmr_relayout,core_area_um2,108290
tdmr_relayout,die_area_um2,109455
tdmr_relayout,excepted_endpoints,2666
tdmr_relayout,exceptions,12
tdmr_relayout,hold_slack_ns,0.003293
tdmr_relayout,max_delays_ns,10.8888
tdmr_relayout,period_ns,0.8888
tdmr_relayout,power_mw,237.485
tdmr_relayout,setup_slack_ns,0.089578
tdmr_relayout,synth_cells,11192
tdmr_relayout,timed_endpoints,10954
tdmr_relayout,wire_length_um,114907
tdmr_stream,bench_cycles,5621
tdmr_stream,bench_samples_per_cycle,16
tdmr_stream,bench_track_samples_per_cycle,2
tdmr_stream,bench_window_end_ns,10176
tdmr_stream,bench_window_start_ns,6659.6
tdmr_stream,cell_area_um2,2405.03
tdmr_stream,core_area_um2,108290
tdmr_stream,die_area_um2,109455
tdmr_stream,excepted_endpoints,2826
tdmr_stream,exceptions,12
tdmr_stream,hold_slack_ns,0.000595
tdmr_stream,max_delays_ns,10.8888
tdmr_stream,period_ns,0.8888
tdmr_stream,power_mw,5.62208
tdmr_stream,setup_slack_ns,0.083789
tdmr_stream,synth_cells,12665
tdmr_stream,timed_endpoints,11274
tdmr_stream,wire_length_um,122421
trk,bench_cycles,4133
trk,bench_track_samples_per_cycle,2
trk,bench_window_end_ns,6386.1
trk,bench_window_start_ns,2960.1
trk,cell_area_um2,4703.03
trk,core_area_um2,9520.62
trk,die_area_um2,9795.89
trk,excepted_endpoints,4800
trk,exceptions,10
trk,hold_slack_ns,0.006285
trk,max_delays_ns,10.8888
trk,period_ns,0.8888
trk,power_mw,29.0677
trk,setup_slack_ns,0.005689
trk,synth_cells,35260
trk,timed_endpoints,11478
trk,wire_length_um,147342
trk_asym,bench_cycles,9393
trk_asym,bench_track_samples_per_cycle,2
trk_asym,bench_window_end_ns,9423
trk_asym,bench_window_start_ns,7904.5
trk_asym,cell_area_um2,5114.93
trk_asym,core_area_um2,9520.62
trk_asym,die_area_um2,9795.89
trk_asym,excepted_endpoints,5096
trk_asym,exceptions,10
trk_asym,hold_slack_ns,0.006232
trk_asym,max_delays_ns,10.8888
trk_asym,period_ns,0.8888
trk_asym,power_mw,31.3109
trk_asym,setup_slack_ns,0.006992
trk_asym,synth_cells,38341
trk_asym,timed_endpoints,12236
trk_asym,wire_length_um,160888
trk_asym_metal,bench_cycles,9393
trk_asym_metal,bench_track_samples_per_cycle,2
trk_asym_metal,bench_window_end_ns,9423
trk_asym_metal,bench_window_start_ns,7904.5
trk_asym_metal,cell_area_um2,5184.47
trk_asym_metal,core_area_um2,9520.62
trk_asym_metal,die_area_um2,9795.89
trk_asym_metal,excepted_endpoints,5096
trk_asym_metal,exceptions,10
trk_asym_metal,hold_slack_ns,0.006287
trk_asym_metal,max_delays_ns,10.8888
trk_asym_metal,period_ns,0.8888
trk_asym_metal,power_mw,31.303
trk_asym_metal,setup_slack_ns,0.002565
trk_asym_metal,synth_cells,38577
trk_asym_metal,timed_endpoints,12236
trk_asym_metal,wire_length_um,160318
trk_asym_stream,bench_cycles,9393
trk_asym_stream,bench_track_samples_per_cycle,2
trk_asym_stream,bench_window_end_ns,9423
trk_asym_stream,bench_window_start_ns,7904.5
trk_asym_stream,cell_area_um2,5245.74
trk_asym_stream,core_area_um2,9520.62
trk_asym_stream,die_area_um2,9795.89
trk_asym_stream,excepted_endpoints,5178
trk_asym_stream,exceptions,10
trk_asym_stream,hold_slack_ns,0.004244
trk_asym_stream,max_delays_ns,10.8888
trk_asym_stream,period_ns,0.8888
trk_asym_stream,power_mw,31.5597
trk_asym_stream,setup_slack_ns,0.001526
trk_asym_stream,synth_cells,39736
trk_asym_stream,timed_endpoints,12658
trk_asym_stream,wire_length_um,163680
trk_metal,bench_cycles,4133
trk_metal,bench_track_samples_per_cycle,2
trk_metal,bench_window_end_ns,6386.1
trk_metal,bench_window_start_ns,2960.1
trk_metal,cell_area_um2,4772.57
trk_metal,core_area_um2,9520.62
trk_metal,die_area_um2,9795.89
trk_metal,excepted_endpoints,4800
trk_metal,exceptions,10
trk_metal,hold_slack_ns,0.007427
trk_metal,max_delays_ns,10.8888
trk_metal,period_ns,0.8888
trk_metal,power_mw,29.0622
trk_metal,setup_slack_ns,0.010084
trk_metal,synth_cells,35379
trk_metal,timed_endpoints,11478
trk_metal,wire_length_um,147504
trk_stream,bench_cycles,4133
trk_stream,bench_track_samples_per_cycle,2
trk_stream,bench_window_end_ns,6386.1
trk_stream,bench_window_start_ns,2960.1
trk_stream,cell_area_um2,4972.25
trk_stream,core_area_um2,9520.62
trk_stream,die_area_um2,9795.89
trk_stream,excepted_endpoints,4882
trk_stream,exceptions,10
trk_stream,hold_slack_ns,0.004371
trk_stream,max_delays_ns,10.8888
trk_stream,period_ns,0.8888
trk_stream,power_mw,29.3544
trk_stream,setup_slack_ns,0.004976
trk_stream,synth_cells,36495
trk_stream,timed_endpoints,11900
trk_stream,wire_length_um,155581
