name,figure,value
ati_engine,bench_cycles,8725
ati_engine,bench_drift_pairs_per_kcycle,998
ati_engine,bench_latency_cycles,29
ati_engine,bench_pairs_per_kcycle,998
ati_engine,bench_window_end_ns,64697
ati_engine,bench_window_start_ns,12310
ati_engine,cell_area_um2,895699
ati_engine,core_area_um2,2.52087e+06
ati_engine,die_area_um2,2.57229e+06
ati_engine,excepted_endpoints,1038
ati_engine,exceptions,16
ati_engine,hold_slack_ns,0.06296
ati_engine,max_delays_ns,8.51
ati_engine,period_ns,8.51
ati_engine,power_mw,48.152
ati_engine,setup_slack_ns,0.765052
ati_engine,synth_cells,46082
ati_engine,timed_endpoints,29598
ati_engine,wire_length_um,2.4661e+06
