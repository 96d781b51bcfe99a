name,figure,value
kpn,bench_array_columns,4
kpn,bench_latency_spread,0
kpn,bench_tile_cycles,5120
kpn,bench_tile_latency,1578
kpn,cell_area_um2,10100.5
kpn,core_area_um2,31766.9
kpn,cycles_per_pixel_times_columns,20
kpn,die_area_um2,33369.5
kpn,excepted_endpoints,20042
kpn,exceptions,18
kpn,hold_slack_ns,0.00318
kpn,max_delays_ns,11
kpn,period_ns,1
kpn,power_mw,31.2593
kpn,setup_slack_ns,0.016847
kpn,synth_cells,55907
kpn,timed_endpoints,49473
kpn,wire_length_um,374550
