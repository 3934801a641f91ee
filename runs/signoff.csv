name,figure,value
ldl_preprocessor,bench_eighth_cycles,17041
ldl_preprocessor,bench_tone_interval_cycles,32
ldl_preprocessor,bench_window_end_ns,18272
ldl_preprocessor,bench_window_start_ns,66
ldl_preprocessor,cell_area_um2,8317.66
ldl_preprocessor,core_area_um2,29655.3
ldl_preprocessor,die_area_um2,30450.2
ldl_preprocessor,excepted_endpoints,448
ldl_preprocessor,exceptions,16
ldl_preprocessor,hold_slack_ns,0.009473
ldl_preprocessor,max_delays_ns,13.5417
ldl_preprocessor,period_ns,1.04167
ldl_preprocessor,power_mw,46.4562
ldl_preprocessor,setup_slack_ns,0.02393
ldl_preprocessor,synth_cells,49755
ldl_preprocessor,timed_endpoints,38506
ldl_preprocessor,wire_length_um,366926
ldl_preprocessor_1080,bench_eighth_cycles,17065
ldl_preprocessor_1080,bench_tone_interval_cycles,32
ldl_preprocessor_1080,bench_window_end_ns,16275
ldl_preprocessor_1080,bench_window_start_ns,69
ldl_preprocessor_1080,cell_area_um2,8346.6
ldl_preprocessor_1080,core_area_um2,29655.3
ldl_preprocessor_1080,die_area_um2,30450.2
ldl_preprocessor_1080,excepted_endpoints,452
ldl_preprocessor_1080,exceptions,16
ldl_preprocessor_1080,hold_slack_ns,0.009073
ldl_preprocessor_1080,max_delays_ns,13.4259
ldl_preprocessor_1080,period_ns,0.925926
ldl_preprocessor_1080,power_mw,52.1364
ldl_preprocessor_1080,setup_slack_ns,0.022709
ldl_preprocessor_1080,synth_cells,48816
ldl_preprocessor_1080,timed_endpoints,38440
ldl_preprocessor_1080,wire_length_um,352619
ldl_preprocessor_1080_ahb,bench_eighth_cycles,17065
ldl_preprocessor_1080_ahb,bench_tone_interval_cycles,32
ldl_preprocessor_1080_ahb,bench_window_end_ns,16275
ldl_preprocessor_1080_ahb,bench_window_start_ns,69
ldl_preprocessor_1080_ahb,cell_area_um2,8396.94
ldl_preprocessor_1080_ahb,core_area_um2,29655.3
ldl_preprocessor_1080_ahb,die_area_um2,30450.2
ldl_preprocessor_1080_ahb,excepted_endpoints,452
ldl_preprocessor_1080_ahb,exceptions,16
ldl_preprocessor_1080_ahb,hold_slack_ns,0.009442
ldl_preprocessor_1080_ahb,max_delays_ns,13.4259
ldl_preprocessor_1080_ahb,period_ns,0.925926
ldl_preprocessor_1080_ahb,power_mw,52.2733
ldl_preprocessor_1080_ahb,setup_slack_ns,0.024171
ldl_preprocessor_1080_ahb,synth_cells,48839
ldl_preprocessor_1080_ahb,timed_endpoints,38464
ldl_preprocessor_1080_ahb,wire_length_um,361715
ldl_preprocessor_eco1,bench_eighth_cycles,17041
ldl_preprocessor_eco1,bench_tone_interval_cycles,32
ldl_preprocessor_eco1,bench_window_end_ns,18272
ldl_preprocessor_eco1,bench_window_start_ns,66
ldl_preprocessor_eco1,cell_area_um2,8342.31
ldl_preprocessor_eco1,core_area_um2,29655.3
ldl_preprocessor_eco1,die_area_um2,30450.2
ldl_preprocessor_eco1,excepted_endpoints,452
ldl_preprocessor_eco1,exceptions,16
ldl_preprocessor_eco1,hold_slack_ns,0.009473
ldl_preprocessor_eco1,max_delays_ns,13.5417
ldl_preprocessor_eco1,period_ns,1.04167
ldl_preprocessor_eco1,power_mw,46.4662
ldl_preprocessor_eco1,setup_slack_ns,0.024123
ldl_preprocessor_eco1,synth_cells,50060
ldl_preprocessor_eco1,timed_endpoints,38526
ldl_preprocessor_eco1,wire_length_um,370329
ldl_preprocessor_eco2,bench_eighth_cycles,17041
ldl_preprocessor_eco2,bench_tone_interval_cycles,32
ldl_preprocessor_eco2,bench_window_end_ns,18272
ldl_preprocessor_eco2,bench_window_start_ns,66
ldl_preprocessor_eco2,cell_area_um2,8486.58
ldl_preprocessor_eco2,core_area_um2,29655.3
ldl_preprocessor_eco2,die_area_um2,30450.2
ldl_preprocessor_eco2,excepted_endpoints,452
ldl_preprocessor_eco2,exceptions,16
ldl_preprocessor_eco2,hold_slack_ns,0.009473
ldl_preprocessor_eco2,max_delays_ns,13.5417
ldl_preprocessor_eco2,period_ns,1.04167
ldl_preprocessor_eco2,power_mw,46.4677
ldl_preprocessor_eco2,setup_slack_ns,0.024121
ldl_preprocessor_eco2,synth_cells,50060
ldl_preprocessor_eco2,timed_endpoints,38526
ldl_preprocessor_eco2,wire_length_um,371300
ldl_preprocessor_eco3,bench_eighth_cycles,17041
ldl_preprocessor_eco3,bench_tone_interval_cycles,32
ldl_preprocessor_eco3,bench_window_end_ns,18272
ldl_preprocessor_eco3,bench_window_start_ns,66
ldl_preprocessor_eco3,cell_area_um2,8486.58
ldl_preprocessor_eco3,core_area_um2,29655.3
ldl_preprocessor_eco3,die_area_um2,30450.2
ldl_preprocessor_eco3,excepted_endpoints,452
ldl_preprocessor_eco3,exceptions,16
ldl_preprocessor_eco3,hold_slack_ns,0.009473
ldl_preprocessor_eco3,max_delays_ns,13.5417
ldl_preprocessor_eco3,period_ns,1.04167
ldl_preprocessor_eco3,power_mw,46.4679
ldl_preprocessor_eco3,setup_slack_ns,0.024116
ldl_preprocessor_eco3,synth_cells,50078
ldl_preprocessor_eco3,timed_endpoints,38534
ldl_preprocessor_eco3,wire_length_um,371598
