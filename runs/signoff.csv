name,figure,value
malvern_dvc,bench_combine_latency_cycles,6
malvern_dvc,bench_cycles,30064
malvern_dvc,bench_sample_latency_cycles,20
malvern_dvc,bench_update_interval_cycles,32
malvern_dvc,cell_area_um2,1.67654e+06
malvern_dvc,core_area_um2,4.08435e+06
malvern_dvc,die_area_um2,4.12471e+06
malvern_dvc,excepted_endpoints,26534
malvern_dvc,exceptions,13
malvern_dvc,hold_slack_ns,0.051585
malvern_dvc,max_delays_ns,49.775
malvern_dvc,period_ns,9.775
malvern_dvc,power_mw,106.382
malvern_dvc,setup_slack_ns,0.642924
malvern_dvc,synth_cells,89644
malvern_dvc,timed_endpoints,79860
malvern_dvc,wire_length_um,6.03027e+06
malvern_dvc_c8,bench_combine_latency_cycles,6
malvern_dvc_c8,bench_cycles,30549
malvern_dvc_c8,bench_sample_latency_cycles,20
malvern_dvc_c8,bench_update_interval_cycles,32
malvern_dvc_c8,cell_area_um2,2.16567e+06
malvern_dvc_c8,core_area_um2,4.74368e+06
malvern_dvc_c8,die_area_um2,4.78715e+06
malvern_dvc_c8,excepted_endpoints,33904
malvern_dvc_c8,exceptions,13
malvern_dvc_c8,hold_slack_ns,0.065039
malvern_dvc_c8,max_delays_ns,49.775
malvern_dvc_c8,period_ns,9.775
malvern_dvc_c8,power_mw,133.92
malvern_dvc_c8,setup_slack_ns,0.85856
malvern_dvc_c8,synth_cells,112394
malvern_dvc_c8,timed_endpoints,101975
malvern_dvc_c8,wire_length_um,7.43268e+06
malvern_dvc_c8_compact,bench_combine_latency_cycles,6
malvern_dvc_c8_compact,bench_cycles,342570
malvern_dvc_c8_compact,bench_sample_latency_cycles,20
malvern_dvc_c8_compact,bench_update_interval_cycles,32
malvern_dvc_c8_compact,cell_area_um2,2.28325e+06
malvern_dvc_c8_compact,core_area_um2,4.01097e+06
malvern_dvc_c8_compact,die_area_um2,4.05093e+06
malvern_dvc_c8_compact,excepted_endpoints,34480
malvern_dvc_c8_compact,exceptions,13
malvern_dvc_c8_compact,hold_slack_ns,0.06523
malvern_dvc_c8_compact,max_delays_ns,49.775
malvern_dvc_c8_compact,period_ns,9.775
malvern_dvc_c8_compact,power_mw,143.314
malvern_dvc_c8_compact,setup_slack_ns,0.105047
malvern_dvc_c8_compact,synth_cells,120977
malvern_dvc_c8_compact,timed_endpoints,103708
malvern_dvc_c8_compact,wire_length_um,8.25533e+06
malvern_dvc_c8b,bench_combine_latency_cycles,6
malvern_dvc_c8b,bench_cycles,30549
malvern_dvc_c8b,bench_sample_latency_cycles,20
malvern_dvc_c8b,bench_update_interval_cycles,32
malvern_dvc_c8b,cell_area_um2,2.16567e+06
malvern_dvc_c8b,core_area_um2,4.74368e+06
malvern_dvc_c8b,die_area_um2,4.78715e+06
malvern_dvc_c8b,excepted_endpoints,33908
malvern_dvc_c8b,exceptions,13
malvern_dvc_c8b,hold_slack_ns,0.065047
malvern_dvc_c8b,max_delays_ns,49.775
malvern_dvc_c8b,period_ns,9.775
malvern_dvc_c8b,power_mw,133.928
malvern_dvc_c8b,setup_slack_ns,0.492864
malvern_dvc_c8b,synth_cells,112380
malvern_dvc_c8b,timed_endpoints,101983
malvern_dvc_c8b,wire_length_um,7.43669e+06
malvern_dvc_eco,bench_combine_latency_cycles,6
malvern_dvc_eco,bench_cycles,30064
malvern_dvc_eco,bench_sample_latency_cycles,20
malvern_dvc_eco,bench_update_interval_cycles,32
malvern_dvc_eco,cell_area_um2,1.67659e+06
malvern_dvc_eco,changed_instance_share,1.95925e-05
malvern_dvc_eco,core_area_um2,4.08435e+06
malvern_dvc_eco,die_area_um2,4.12471e+06
malvern_dvc_eco,excepted_endpoints,26534
malvern_dvc_eco,exceptions,13
malvern_dvc_eco,hold_slack_ns,0.045672
malvern_dvc_eco,max_delays_ns,49.775
malvern_dvc_eco,period_ns,9.775
malvern_dvc_eco,power_mw,107.439
malvern_dvc_eco,setup_slack_ns,0.09124
malvern_dvc_eco,synth_cells,89644
malvern_dvc_eco,timed_endpoints,79860
malvern_dvc_eco,wire_length_um,6.03028e+06
