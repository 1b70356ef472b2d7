name,figure,value
bm3d_ht,bench_cycles,170898
bm3d_ht,bench_frame_change_cycles,1528
bm3d_ht,bench_group_cycles,110
bm3d_ht,cell_area_um2,27251.1
bm3d_ht,core_area_um2,87187.7
bm3d_ht,die_area_um2,87474.4
bm3d_ht,excepted_endpoints,784
bm3d_ht,exceptions,20
bm3d_ht,hold_slack_ns,-0.059628
bm3d_ht,max_delays_ns,10.943
bm3d_ht,period_ns,0.943
bm3d_ht,power_mw,116.063
bm3d_ht,setup_slack_ns,-0.075619
bm3d_ht,synth_cells,149068
bm3d_ht,timed_endpoints,132750
bm3d_ht,wire_length_um,1.37965e+06
