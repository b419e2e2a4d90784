name,figure,value
potoroo_dnr,bench_latency_cycles,24
potoroo_dnr,bench_line_pixels_per_cycle,1
potoroo_dnr,bench_stream_from_ns,7854.5
potoroo_dnr,bench_stream_to_ns,13509.5
potoroo_dnr,cell_area_um2,6725.78
potoroo_dnr,core_area_um2,17729.3
potoroo_dnr,die_area_um2,18923.7
potoroo_dnr,excepted_endpoints,1284
potoroo_dnr,exceptions,15
potoroo_dnr,hold_slack_ns,0.009801
potoroo_dnr,max_delays_ns,1
potoroo_dnr,period_ns,1
potoroo_dnr,power_mw,60.3167
potoroo_dnr,setup_slack_ns,0.007909
potoroo_dnr,synth_cells,46409
potoroo_dnr,timed_endpoints,31493
potoroo_dnr,wire_length_um,230901
potoroo_dnr_m1,bench_latency_cycles,24
potoroo_dnr_m1,bench_line_pixels_per_cycle,1
potoroo_dnr_m1,bench_stream_from_ns,7854.5
potoroo_dnr_m1,bench_stream_to_ns,13509.5
potoroo_dnr_m1,cell_area_um2,6699.25
potoroo_dnr_m1,core_area_um2,17729.3
potoroo_dnr_m1,die_area_um2,18923.7
potoroo_dnr_m1,excepted_endpoints,1284
potoroo_dnr_m1,exceptions,15
potoroo_dnr_m1,hold_slack_ns,0.008407
potoroo_dnr_m1,max_delays_ns,1
potoroo_dnr_m1,period_ns,1
potoroo_dnr_m1,power_mw,60.3135
potoroo_dnr_m1,setup_slack_ns,0.012584
potoroo_dnr_m1,synth_cells,46153
potoroo_dnr_m1,timed_endpoints,31490
potoroo_dnr_m1,wire_length_um,230048
potoroo_dnr_t9,bench_latency_cycles,24
potoroo_dnr_t9,bench_line_pixels_per_cycle,1
potoroo_dnr_t9,bench_stream_from_ns,7654.5
potoroo_dnr_t9,bench_stream_to_ns,13309.5
potoroo_dnr_t9,cell_area_um2,8190.91
potoroo_dnr_t9,core_area_um2,20659.3
potoroo_dnr_t9,die_area_um2,21947
potoroo_dnr_t9,excepted_endpoints,1380
potoroo_dnr_t9,exceptions,15
potoroo_dnr_t9,hold_slack_ns,0.009853
potoroo_dnr_t9,max_delays_ns,1
potoroo_dnr_t9,period_ns,1
potoroo_dnr_t9,power_mw,66.5277
potoroo_dnr_t9,setup_slack_ns,0.0178
potoroo_dnr_t9,synth_cells,57436
potoroo_dnr_t9,timed_endpoints,35488
potoroo_dnr_t9,wire_length_um,299899
