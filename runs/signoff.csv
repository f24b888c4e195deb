name,figure,value
ati_engine,bench_cfg_window_first_new_offset,3
ati_engine,bench_cfg_window_last_old_offset,2
ati_engine,bench_cfg_window_strips,34
ati_engine,bench_cycles,8725
ati_engine,bench_drift_pairs_per_kcycle,998
ati_engine,bench_latency_cycles,29
ati_engine,bench_pairs_per_kcycle,998
ati_engine,bench_window_end_ns,64697
ati_engine,bench_window_start_ns,12310
ati_engine,cell_area_um2,904168
ati_engine,core_area_um2,2.52087e+06
ati_engine,die_area_um2,2.57229e+06
ati_engine,excepted_endpoints,29470
ati_engine,exceptions,19
ati_engine,hold_slack_ns,0.115996
ati_engine,max_delays_ns,48.51
ati_engine,period_ns,8.51
ati_engine,power_mw,48.3266
ati_engine,setup_slack_ns,0.765051
ati_engine,synth_cells,46082
ati_engine,timed_endpoints,36706
ati_engine,wire_length_um,2.47558e+06
