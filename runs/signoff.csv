name,figure,value
potoroo_dnr,bench_latency_cycles,24
potoroo_dnr,bench_line_pixels_per_cycle,1
potoroo_dnr,bench_stream_from_ns,7654.5
potoroo_dnr,bench_stream_to_ns,13309.5
potoroo_dnr,cell_area_um2,6952.47
potoroo_dnr,core_area_um2,17729.3
potoroo_dnr,die_area_um2,18923.7
potoroo_dnr,excepted_endpoints,1260
potoroo_dnr,exceptions,11
potoroo_dnr,hold_slack_ns,0.010556
potoroo_dnr,max_delays_ns,1
potoroo_dnr,period_ns,1
potoroo_dnr,power_mw,65.3251
potoroo_dnr,setup_slack_ns,0.015858
potoroo_dnr,synth_cells,45871
potoroo_dnr,timed_endpoints,31188
potoroo_dnr,wire_length_um,236129
