name,figure,value
kpn,bench_array_columns,4
kpn,bench_latency_spread,0
kpn,bench_tile_cycles,5120
kpn,bench_tile_latency,1578
kpn,cell_area_um2,10080
kpn,core_area_um2,31766.9
kpn,cycles_per_pixel_times_columns,20
kpn,die_area_um2,33369.5
kpn,excepted_endpoints,19988
kpn,exceptions,18
kpn,hold_slack_ns,0.018789
kpn,max_delays_ns,11
kpn,period_ns,1
kpn,power_mw,31.3379
kpn,setup_slack_ns,0.012828
kpn,synth_cells,55614
kpn,timed_endpoints,49340
kpn,wire_length_um,376346
kpn_c5,bench_array_columns,5
kpn_c5,bench_latency_spread,0
kpn_c5,bench_tile_cycles,4096
kpn_c5,bench_tile_latency,1576
kpn_c5,cell_area_um2,10702.2
kpn_c5,core_area_um2,32679
kpn_c5,cycles_per_pixel_times_columns,20
kpn_c5,die_area_um2,34303.8
kpn_c5,excepted_endpoints,21062
kpn_c5,exceptions,18
kpn_c5,hold_slack_ns,0.019887
kpn_c5,max_delays_ns,11
kpn_c5,period_ns,1
kpn_c5,power_mw,32.09
kpn_c5,setup_slack_ns,0.01699
kpn_c5,synth_cells,58509
kpn_c5,timed_endpoints,52019
kpn_c5,wire_length_um,406388
kpn_c5_1g05,bench_array_columns,5
kpn_c5_1g05,bench_latency_spread,0
kpn_c5_1g05,bench_tile_cycles,4096
kpn_c5_1g05,bench_tile_latency,1576
kpn_c5_1g05,cell_area_um2,10967.6
kpn_c5_1g05,core_area_um2,32679
kpn_c5_1g05,cycles_per_pixel_times_columns,20
kpn_c5_1g05,die_area_um2,34303.8
kpn_c5_1g05,excepted_endpoints,21062
kpn_c5_1g05,exceptions,18
kpn_c5_1g05,hold_slack_ns,0.023159
kpn_c5_1g05,max_delays_ns,10.95
kpn_c5_1g05,period_ns,0.95
kpn_c5_1g05,power_mw,33.2503
kpn_c5_1g05,setup_slack_ns,0.01133
kpn_c5_1g05,synth_cells,61844
kpn_c5_1g05,timed_endpoints,52019
kpn_c5_1g05,whole_tile_4k30_frame_share,0.952566
kpn_c5_1g05,wire_length_um,410976
kpn_c5_eco1,bench_array_columns,5
kpn_c5_eco1,bench_latency_spread,0
kpn_c5_eco1,bench_tile_cycles,4096
kpn_c5_eco1,bench_tile_latency,1576
kpn_c5_eco1,cell_area_um2,10732.6
kpn_c5_eco1,core_area_um2,32679
kpn_c5_eco1,cycles_per_pixel_times_columns,20
kpn_c5_eco1,die_area_um2,34303.8
kpn_c5_eco1,excepted_endpoints,21152
kpn_c5_eco1,exceptions,18
kpn_c5_eco1,hold_slack_ns,0.018719
kpn_c5_eco1,max_delays_ns,11
kpn_c5_eco1,period_ns,1
kpn_c5_eco1,power_mw,32.1291
kpn_c5_eco1,setup_slack_ns,0.016993
kpn_c5_eco1,synth_cells,59834
kpn_c5_eco1,timed_endpoints,52189
kpn_c5_eco1,wire_length_um,408625
kpn_c5_lp,bench_array_columns,5
kpn_c5_lp,bench_latency_spread,0
kpn_c5_lp,bench_tile_cycles,4096
kpn_c5_lp,bench_tile_latency,1576
kpn_c5_lp,cell_area_um2,10732.6
kpn_c5_lp,core_area_um2,32679
kpn_c5_lp,cycles_per_pixel_times_columns,20
kpn_c5_lp,die_area_um2,34303.8
kpn_c5_lp,excepted_endpoints,21152
kpn_c5_lp,exceptions,18
kpn_c5_lp,hold_slack_ns,0.018719
kpn_c5_lp,max_delays_ns,11
kpn_c5_lp,period_ns,1
kpn_c5_lp,power_mw,31.6208
kpn_c5_lp,setup_slack_ns,0.005142
kpn_c5_lp,synth_cells,59834
kpn_c5_lp,timed_endpoints,52189
kpn_c5_lp,wire_length_um,408625
kpn_c5_mo1,bench_array_columns,5
kpn_c5_mo1,bench_latency_spread,0
kpn_c5_mo1,bench_tile_cycles,4096
kpn_c5_mo1,bench_tile_latency,1576
kpn_c5_mo1,cell_area_um2,10859.2
kpn_c5_mo1,core_area_um2,32679
kpn_c5_mo1,cycles_per_pixel_times_columns,20
kpn_c5_mo1,die_area_um2,34303.8
kpn_c5_mo1,excepted_endpoints,21168
kpn_c5_mo1,exceptions,18
kpn_c5_mo1,hold_slack_ns,0.013286
kpn_c5_mo1,max_delays_ns,11
kpn_c5_mo1,period_ns,1
kpn_c5_mo1,power_mw,31.6246
kpn_c5_mo1,setup_slack_ns,0.004491
kpn_c5_mo1,synth_cells,60344
kpn_c5_mo1,timed_endpoints,52211
kpn_c5_mo1,wire_length_um,410859
kpn_c5_sp,bench_array_columns,5
kpn_c5_sp,bench_latency_spread,0
kpn_c5_sp,bench_tile_cycles,4096
kpn_c5_sp,bench_tile_latency,1576
kpn_c5_sp,cell_area_um2,10859.2
kpn_c5_sp,core_area_um2,32679
kpn_c5_sp,cycles_per_pixel_times_columns,20
kpn_c5_sp,die_area_um2,34303.8
kpn_c5_sp,excepted_endpoints,21164
kpn_c5_sp,exceptions,18
kpn_c5_sp,hold_slack_ns,0.013291
kpn_c5_sp,max_delays_ns,11
kpn_c5_sp,period_ns,1
kpn_c5_sp,power_mw,31.6236
kpn_c5_sp,setup_slack_ns,0.004668
kpn_c5_sp,synth_cells,59834
kpn_c5_sp,timed_endpoints,52207
kpn_c5_sp,wire_length_um,409425
