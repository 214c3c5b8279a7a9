name,figure,value
chebba_pid,bench_config_stall_cycles,11
chebba_pid,bench_evt_latency_cycles,2
chebba_pid,bench_track_cycles,12
chebba_pid,bench_track_latency_cycles,17
chebba_pid,cell_area_um2,666552
chebba_pid,core_area_um2,1.88731e+06
chebba_pid,die_area_um2,1.94915e+06
chebba_pid,excepted_endpoints,1320
chebba_pid,exceptions,12
chebba_pid,hold_slack_ns,0.041473
chebba_pid,max_delays_ns,47.5
chebba_pid,period_ns,7.5
chebba_pid,power_mw,68.1897
chebba_pid,setup_slack_ns,0.189821
chebba_pid,synth_cells,32486
chebba_pid,timed_endpoints,31003
chebba_pid,wire_length_um,2.84466e+06
