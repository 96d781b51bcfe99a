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
