name,figure,value
ati_engine,bench_cfg_window_first_new_offset,3
ati_engine,bench_cfg_window_last_old_offset,2
ati_engine,bench_cfg_window_strips,34
ati_engine,bench_cycles,8724
ati_engine,bench_drift_pairs_per_kcycle,998
ati_engine,bench_latency_cycles,28
ati_engine,bench_pairs_per_kcycle,998
ati_engine,bench_window_end_ns,64697
ati_engine,bench_window_start_ns,12310
ati_engine,cell_area_um2,688449
ati_engine,core_area_um2,2.14568e+06
ati_engine,die_area_um2,2.19315e+06
ati_engine,excepted_endpoints,23814
ati_engine,exceptions,19
ati_engine,hold_slack_ns,0.034864
ati_engine,max_delays_ns,48.51
ati_engine,period_ns,8.51
ati_engine,power_mw,48.6706
ati_engine,setup_slack_ns,0.359651
ati_engine,synth_cells,33833
ati_engine,timed_endpoints,29660
ati_engine,wire_length_um,2.01235e+06
ati_engine_130,bench_cfg_window_first_new_offset,3
ati_engine_130,bench_cfg_window_last_old_offset,2
ati_engine_130,bench_cfg_window_strips,34
ati_engine_130,bench_cycles,8768
ati_engine_130,bench_drift_pairs_per_kcycle,998
ati_engine_130,bench_latency_cycles,27
ati_engine_130,bench_pairs_per_kcycle,998
ati_engine_130,bench_window_end_ns,58809
ati_engine_130,bench_window_start_ns,11470
ati_engine_130,cell_area_um2,710412
ati_engine_130,core_area_um2,2.14568e+06
ati_engine_130,die_area_um2,2.19315e+06
ati_engine_130,excepted_endpoints,24278
ati_engine_130,exceptions,19
ati_engine_130,hold_slack_ns,0.078175
ati_engine_130,max_delays_ns,47.69
ati_engine_130,period_ns,7.69
ati_engine_130,power_mw,54.3276
ati_engine_130,setup_slack_ns,0.529403
ati_engine_130,stdcell_power_mw,37.0672
ati_engine_130,synth_cells,34005
ati_engine_130,timed_endpoints,30234
ati_engine_130,wire_length_um,1.98718e+06
ati_engine_130_256x64,aspect,1.9863
ati_engine_130_256x64,bench_cfg_window_first_new_offset,3
ati_engine_130_256x64,bench_cfg_window_last_old_offset,2
ati_engine_130_256x64,bench_cfg_window_strips,34
ati_engine_130_256x64,bench_cycles,8768
ati_engine_130_256x64,bench_drift_pairs_per_kcycle,998
ati_engine_130_256x64,bench_latency_cycles,27
ati_engine_130_256x64,bench_pairs_per_kcycle,998
ati_engine_130_256x64,bench_window_end_ns,58809
ati_engine_130_256x64,bench_window_start_ns,11470
ati_engine_130_256x64,cell_area_um2,723309
ati_engine_130_256x64,core_area_um2,2.25658e+06
ati_engine_130_256x64,die_area_um2,2.30525e+06
ati_engine_130_256x64,excepted_endpoints,24336
ati_engine_130_256x64,exceptions,19
ati_engine_130_256x64,hold_slack_ns,0.078086
ati_engine_130_256x64,max_delays_ns,47.69
ati_engine_130_256x64,period_ns,7.69
ati_engine_130_256x64,power_mw,66.0709
ati_engine_130_256x64,setup_slack_ns,0.49288
ati_engine_130_256x64,stdcell_power_mw,38.9926
ati_engine_130_256x64,synth_cells,34314
ati_engine_130_256x64,timed_endpoints,31043
ati_engine_130_256x64,wire_length_um,2.19091e+06
ati_engine_130_eco,bench_cfg_window_first_new_offset,3
ati_engine_130_eco,bench_cfg_window_last_old_offset,2
ati_engine_130_eco,bench_cfg_window_strips,34
ati_engine_130_eco,bench_cycles,8768
ati_engine_130_eco,bench_drift_pairs_per_kcycle,998
ati_engine_130_eco,bench_latency_cycles,27
ati_engine_130_eco,bench_pairs_per_kcycle,998
ati_engine_130_eco,bench_window_end_ns,58809
ati_engine_130_eco,bench_window_start_ns,11470
ati_engine_130_eco,cell_area_um2,710412
ati_engine_130_eco,core_area_um2,2.14568e+06
ati_engine_130_eco,die_area_um2,2.19315e+06
ati_engine_130_eco,excepted_endpoints,24300
ati_engine_130_eco,exceptions,19
ati_engine_130_eco,hold_slack_ns,0.078174
ati_engine_130_eco,max_delays_ns,47.69
ati_engine_130_eco,period_ns,7.69
ati_engine_130_eco,power_mw,54.3414
ati_engine_130_eco,setup_slack_ns,0.529767
ati_engine_130_eco,stdcell_power_mw,37.0809
ati_engine_130_eco,synth_cells,33804
ati_engine_130_eco,timed_endpoints,30246
ati_engine_130_eco,wire_length_um,1.98947e+06
ati_engine_130_mbist,aspect,1.98633
ati_engine_130_mbist,bench_cfg_window_first_new_offset,3
ati_engine_130_mbist,bench_cfg_window_last_old_offset,2
ati_engine_130_mbist,bench_cfg_window_strips,34
ati_engine_130_mbist,bench_cycles,8768
ati_engine_130_mbist,bench_drift_pairs_per_kcycle,998
ati_engine_130_mbist,bench_latency_cycles,27
ati_engine_130_mbist,bench_mbist_cycles,7430
ati_engine_130_mbist,bench_mbist_window_end_ns,135609
ati_engine_130_mbist,bench_mbist_window_start_ns,78453
ati_engine_130_mbist,bench_pairs_per_kcycle,998
ati_engine_130_mbist,bench_window_end_ns,58809
ati_engine_130_mbist,bench_window_start_ns,11470
ati_engine_130_mbist,cell_area_um2,748709
ati_engine_130_mbist,core_area_um2,2.30489e+06
ati_engine_130_mbist,die_area_um2,2.35408e+06
ati_engine_130_mbist,excepted_endpoints,25644
ati_engine_130_mbist,exceptions,19
ati_engine_130_mbist,hold_slack_ns,0.047345
ati_engine_130_mbist,max_delays_ns,47.69
ati_engine_130_mbist,period_ns,7.69
ati_engine_130_mbist,power_mw,65.8159
ati_engine_130_mbist,setup_slack_ns,0.308666
ati_engine_130_mbist,stdcell_power_mw,38.6739
ati_engine_130_mbist,synth_cells,35300
ati_engine_130_mbist,timed_endpoints,34195
ati_engine_130_mbist,wire_length_um,2.33748e+06
ati_engine_130_reset,aspect,1.98633
ati_engine_130_reset,bench_cfg_window_first_new_offset,5
ati_engine_130_reset,bench_cfg_window_last_old_offset,4
ati_engine_130_reset,bench_cfg_window_strips,34
ati_engine_130_reset,bench_cycles,8768
ati_engine_130_reset,bench_drift_pairs_per_kcycle,998
ati_engine_130_reset,bench_latency_cycles,27
ati_engine_130_reset,bench_mbist_cycles,7430
ati_engine_130_reset,bench_mbist_window_end_ns,135609
ati_engine_130_reset,bench_mbist_window_start_ns,78453
ati_engine_130_reset,bench_pairs_per_kcycle,998
ati_engine_130_reset,bench_window_end_ns,58809
ati_engine_130_reset,bench_window_start_ns,11470
ati_engine_130_reset,cell_area_um2,743902
ati_engine_130_reset,core_area_um2,2.30489e+06
ati_engine_130_reset,die_area_um2,2.35408e+06
ati_engine_130_reset,excepted_endpoints,25606
ati_engine_130_reset,exceptions,19
ati_engine_130_reset,hold_slack_ns,0.062497
ati_engine_130_reset,max_delays_ns,47.69
ati_engine_130_reset,period_ns,7.69
ati_engine_130_reset,power_mw,65.0576
ati_engine_130_reset,setup_slack_ns,0.389817
ati_engine_130_reset,stdcell_power_mw,37.9073
ati_engine_130_reset,synth_cells,35316
ati_engine_130_reset,timed_endpoints,34195
ati_engine_130_reset,wire_length_um,2.30978e+06
ati_engine_130_square,aspect,1.00032
ati_engine_130_square,bench_cfg_window_first_new_offset,3
ati_engine_130_square,bench_cfg_window_last_old_offset,2
ati_engine_130_square,bench_cfg_window_strips,34
ati_engine_130_square,bench_cycles,8768
ati_engine_130_square,bench_drift_pairs_per_kcycle,998
ati_engine_130_square,bench_latency_cycles,27
ati_engine_130_square,bench_pairs_per_kcycle,998
ati_engine_130_square,bench_window_end_ns,58809
ati_engine_130_square,bench_window_start_ns,11470
ati_engine_130_square,cell_area_um2,712025
ati_engine_130_square,core_area_um2,2.15138e+06
ati_engine_130_square,die_area_um2,2.19632e+06
ati_engine_130_square,excepted_endpoints,24312
ati_engine_130_square,exceptions,19
ati_engine_130_square,hold_slack_ns,0.062721
ati_engine_130_square,max_delays_ns,47.69
ati_engine_130_square,period_ns,7.69
ati_engine_130_square,power_mw,56.159
ati_engine_130_square,setup_slack_ns,0.409723
ati_engine_130_square,stdcell_power_mw,38.9016
ati_engine_130_square,synth_cells,33804
ati_engine_130_square,timed_endpoints,30255
ati_engine_130_square,wire_length_um,2.26196e+06
ati_engine_eco,bench_cfg_window_first_new_offset,3
ati_engine_eco,bench_cfg_window_last_old_offset,2
ati_engine_eco,bench_cfg_window_strips,34
ati_engine_eco,bench_cycles,8724
ati_engine_eco,bench_drift_pairs_per_kcycle,998
ati_engine_eco,bench_latency_cycles,28
ati_engine_eco,bench_pairs_per_kcycle,998
ati_engine_eco,bench_window_end_ns,64697
ati_engine_eco,bench_window_start_ns,12310
ati_engine_eco,cell_area_um2,696506
ati_engine_eco,core_area_um2,2.14568e+06
ati_engine_eco,die_area_um2,2.19315e+06
ati_engine_eco,excepted_endpoints,23814
ati_engine_eco,exceptions,19
ati_engine_eco,hold_slack_ns,0.048015
ati_engine_eco,max_delays_ns,48.51
ati_engine_eco,period_ns,8.51
ati_engine_eco,power_mw,48.6071
ati_engine_eco,setup_slack_ns,0.268902
ati_engine_eco,stdcell_power_mw,32.9973
ati_engine_eco,synth_cells,33833
ati_engine_eco,timed_endpoints,29660
ati_engine_eco,wire_length_um,2.01807e+06
