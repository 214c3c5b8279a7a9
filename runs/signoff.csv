name,figure,value
chebba_pid,bench_config_stall_cycles,11
chebba_pid,bench_evt_latency_cycles,2
chebba_pid,bench_track_cycles,12
chebba_pid,bench_track_latency_cycles,17
chebba_pid,cell_area_um2,690434
chebba_pid,core_area_um2,1.91357e+06
chebba_pid,die_area_um2,1.97584e+06
chebba_pid,excepted_endpoints,5287
chebba_pid,exceptions,14
chebba_pid,hold_slack_ns,0.050741
chebba_pid,max_delays_ns,47.5
chebba_pid,period_ns,7.5
chebba_pid,power_mw,68.6893
chebba_pid,setup_slack_ns,0.105315
chebba_pid,synth_cells,32486
chebba_pid,timed_endpoints,31165
chebba_pid,wire_length_um,2.82915e+06
