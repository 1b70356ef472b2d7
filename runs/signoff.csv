name,figure,value
bm3d_ht,bench_cycles,170898
bm3d_ht,bench_frame_change_cycles,1528
bm3d_ht,bench_group_cycles,110
bm3d_ht,cell_area_um2,25874.6
bm3d_ht,core_area_um2,84417.8
bm3d_ht,die_area_um2,84699.9
bm3d_ht,excepted_endpoints,784
bm3d_ht,exceptions,20
bm3d_ht,hold_slack_ns,0.006036
bm3d_ht,max_delays_ns,10.943
bm3d_ht,period_ns,0.943
bm3d_ht,power_mw,112.375
bm3d_ht,setup_slack_ns,0.003854
bm3d_ht,synth_cells,149068
bm3d_ht,timed_endpoints,136218
bm3d_ht,wire_length_um,1.36909e+06
bm3d_ht_eco,bench_cycles,170898
bm3d_ht_eco,bench_frame_change_cycles,1528
bm3d_ht_eco,bench_group_cycles,110
bm3d_ht_eco,cell_area_um2,25964.6
bm3d_ht_eco,core_area_um2,84417.8
bm3d_ht_eco,die_area_um2,84699.9
bm3d_ht_eco,excepted_endpoints,784
bm3d_ht_eco,exceptions,20
bm3d_ht_eco,hold_slack_ns,0.006175
bm3d_ht_eco,max_delays_ns,10.943
bm3d_ht_eco,period_ns,0.943
bm3d_ht_eco,power_mw,112.383
bm3d_ht_eco,setup_slack_ns,0.003834
bm3d_ht_eco,synth_cells,149223
bm3d_ht_eco,timed_endpoints,136222
bm3d_ht_eco,wire_length_um,1.37057e+06
bm3d_ht_eco13,bench_cycles,170898
bm3d_ht_eco13,bench_frame_change_cycles,1528
bm3d_ht_eco13,bench_group_cycles,110
bm3d_ht_eco13,cell_area_um2,25968.2
bm3d_ht_eco13,core_area_um2,84417.8
bm3d_ht_eco13,die_area_um2,84699.9
bm3d_ht_eco13,excepted_endpoints,792
bm3d_ht_eco13,exceptions,20
bm3d_ht_eco13,hold_slack_ns,0.006255
bm3d_ht_eco13,max_delays_ns,10.943
bm3d_ht_eco13,period_ns,0.943
bm3d_ht_eco13,power_mw,112.397
bm3d_ht_eco13,setup_slack_ns,0.003834
bm3d_ht_eco13,synth_cells,149106
bm3d_ht_eco13,timed_endpoints,136234
bm3d_ht_eco13,wire_length_um,1.37233e+06
