name,figure,value
norris_dpda,bench_capture_cycles,42571
norris_dpda,cell_area_um2,10457.6
norris_dpda,core_area_um2,44115.1
norris_dpda,die_area_um2,46000.9
norris_dpda,die_aspect,1.6
norris_dpda,excepted_endpoints,56
norris_dpda,exceptions,8
norris_dpda,hold_slack_ns,0.000701
norris_dpda,max_delays_ns,0.941176
norris_dpda,period_ns,0.941176
norris_dpda,power_mw,119.434
norris_dpda,setup_slack_ns,0.026357
norris_dpda,synth_cells,75585
norris_dpda,timed_endpoints,44142
norris_dpda,wire_length_um,509272
norris_dpda_1200,bench_capture_cycles,42571
norris_dpda_1200,capture_time_ns,35475.8
norris_dpda_1200,cell_area_um2,10317.7
norris_dpda_1200,core_area_um2,44115.1
norris_dpda_1200,die_area_um2,46000.9
norris_dpda_1200,die_aspect,1.6
norris_dpda_1200,excepted_endpoints,56
norris_dpda_1200,exceptions,8
norris_dpda_1200,hold_slack_ns,0.00473
norris_dpda_1200,max_delays_ns,0.833333
norris_dpda_1200,period_ns,0.833333
norris_dpda_1200,power_mw,134.373
norris_dpda_1200,setup_slack_ns,0.015542
norris_dpda_1200,synth_cells,75534
norris_dpda_1200,timed_endpoints,44092
norris_dpda_1200,wire_length_um,503542
norris_dpda_flag,bench_capture_cycles,42571
norris_dpda_flag,cell_area_um2,10457.6
norris_dpda_flag,core_area_um2,44115.1
norris_dpda_flag,die_area_um2,46000.9
norris_dpda_flag,die_aspect,1.6
norris_dpda_flag,excepted_endpoints,56
norris_dpda_flag,exceptions,8
norris_dpda_flag,hold_slack_ns,0.0007
norris_dpda_flag,max_delays_ns,0.941176
norris_dpda_flag,period_ns,0.941176
norris_dpda_flag,power_mw,119.439
norris_dpda_flag,setup_slack_ns,0.026351
norris_dpda_flag,synth_cells,75645
norris_dpda_flag,timed_endpoints,44144
norris_dpda_flag,wire_length_um,510505
norris_dpda_revb,bench_capture_cycles,42571
norris_dpda_revb,cell_area_um2,10457.6
norris_dpda_revb,core_area_um2,44115.1
norris_dpda_revb,die_area_um2,46000.9
norris_dpda_revb,die_aspect,1.6
norris_dpda_revb,excepted_endpoints,56
norris_dpda_revb,exceptions,8
norris_dpda_revb,hold_slack_ns,0.000746
norris_dpda_revb,max_delays_ns,0.941176
norris_dpda_revb,period_ns,0.941176
norris_dpda_revb,power_mw,119.428
norris_dpda_revb,setup_slack_ns,0.026351
norris_dpda_revb,synth_cells,75570
norris_dpda_revb,timed_endpoints,44144
norris_dpda_revb,wire_length_um,510778
