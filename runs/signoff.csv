name,figure,value
irkutskel_dpp,bench_event_interval_cycles,54
irkutskel_dpp,bench_event_latency_cycles,74
irkutskel_dpp,bench_mbist_cycles,8243
irkutskel_dpp,bench_mbist_late_margin_cycles,28
irkutskel_dpp,bench_mbist_rise_late_cycles,8176
irkutskel_dpp,bench_mbist_rise_middle_cycles,4102
irkutskel_dpp,bench_mbist_rise_start_cycles,75
irkutskel_dpp,bench_mbist_window_end_ns,58323.7
irkutskel_dpp,bench_mbist_window_start_ns,3336.1
irkutskel_dpp,bench_table_wait_cycles,54
irkutskel_dpp,bench_workload_window_end_ns,1.3717e+06
irkutskel_dpp,bench_workload_window_start_ns,778690
irkutskel_dpp,cell_area_um2,2.21073e+06
irkutskel_dpp,core_area_um2,6.21381e+06
irkutskel_dpp,die_area_um2,6.32559e+06
irkutskel_dpp,excepted_endpoints,18296
irkutskel_dpp,exceptions,26
irkutskel_dpp,hold_slack_ns,0.050502
irkutskel_dpp,max_delays_ns,116.666
irkutskel_dpp,period_ns,6.666
irkutskel_dpp,power_mw,111.996
irkutskel_dpp,setup_slack_ns,0.074434
irkutskel_dpp,synth_cells,128590
irkutskel_dpp,timed_endpoints,156305
irkutskel_dpp,wire_length_um,1.00242e+07
