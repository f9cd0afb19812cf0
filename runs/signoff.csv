name,figure,value
rop_slice,bench_flush_latency_max,9
rop_slice,bench_flush_latency_min,9
rop_slice,bench_flush_latency_slice_0,9
rop_slice,bench_flush_latency_slice_1,9
rop_slice,bench_flush_latency_slice_2,9
rop_slice,bench_flush_latency_slice_3,9
rop_slice,bench_flush_latency_slice_4,9
rop_slice,bench_flush_latency_slice_5,9
rop_slice,bench_flush_latency_slice_6,9
rop_slice,bench_flush_latency_slice_7,9
rop_slice,bench_pixels_per_cycle,16
rop_slice,cell_area_um2,2945.36
rop_slice,core_area_um2,7692.64
rop_slice,die_area_um2,7692.64
rop_slice,excepted_endpoints,683
rop_slice,exceptions,8
rop_slice,hold_slack_ns,0.008607
rop_slice,max_delays_ns,1.176
rop_slice,period_ns,1.176
rop_slice,power_mw,33.2778
rop_slice,setup_slack_ns,0.076265
rop_slice,synth_cells,14845
rop_slice,timed_endpoints,16159
rop_slice,wire_length_um,104248
rop_slice_950,bench_flush_latency_max,9
rop_slice_950,bench_flush_latency_min,9
rop_slice_950,bench_flush_latency_slice_0,9
rop_slice_950,bench_flush_latency_slice_1,9
rop_slice_950,bench_flush_latency_slice_2,9
rop_slice_950,bench_flush_latency_slice_3,9
rop_slice_950,bench_flush_latency_slice_4,9
rop_slice_950,bench_flush_latency_slice_5,9
rop_slice_950,bench_flush_latency_slice_6,9
rop_slice_950,bench_flush_latency_slice_7,9
rop_slice_950,bench_pixels_per_cycle,16
rop_slice_950,cell_area_um2,3073.25
rop_slice_950,core_area_um2,7927.79
rop_slice_950,die_area_um2,7927.79
rop_slice_950,excepted_endpoints,747
rop_slice_950,exceptions,8
rop_slice_950,hold_slack_ns,0.005811
rop_slice_950,max_delays_ns,1.052
rop_slice_950,period_ns,1.052
rop_slice_950,power_mw,37.2657
rop_slice_950,setup_slack_ns,0.033628
rop_slice_950,synth_cells,15569
rop_slice_950,timed_endpoints,16801
rop_slice_950,wire_length_um,105282
rop_slice_eco1,bench_flush_latency_max,9
rop_slice_eco1,bench_flush_latency_min,9
rop_slice_eco1,bench_flush_latency_slice_0,9
rop_slice_eco1,bench_flush_latency_slice_1,9
rop_slice_eco1,bench_flush_latency_slice_2,9
rop_slice_eco1,bench_flush_latency_slice_3,9
rop_slice_eco1,bench_flush_latency_slice_4,9
rop_slice_eco1,bench_flush_latency_slice_5,9
rop_slice_eco1,bench_flush_latency_slice_6,9
rop_slice_eco1,bench_flush_latency_slice_7,9
rop_slice_eco1,bench_pixels_per_cycle,16
rop_slice_eco1,cell_area_um2,3080.84
rop_slice_eco1,core_area_um2,7692.64
rop_slice_eco1,die_area_um2,7692.64
rop_slice_eco1,excepted_endpoints,747
rop_slice_eco1,exceptions,8
rop_slice_eco1,hold_slack_ns,0.008216
rop_slice_eco1,max_delays_ns,1.176
rop_slice_eco1,period_ns,1.176
rop_slice_eco1,power_mw,33.445
rop_slice_eco1,setup_slack_ns,0.04594
rop_slice_eco1,synth_cells,15468
rop_slice_eco1,timed_endpoints,16801
rop_slice_eco1,wire_length_um,116707
rop_top,bench_flush_latency_max,9
rop_top,bench_flush_latency_min,9
rop_top,bench_flush_latency_slice_0,9
rop_top,bench_flush_latency_slice_1,9
rop_top,bench_flush_latency_slice_2,9
rop_top,bench_flush_latency_slice_3,9
rop_top,bench_flush_latency_slice_4,9
rop_top,bench_flush_latency_slice_5,9
rop_top,bench_flush_latency_slice_6,9
rop_top,bench_flush_latency_slice_7,9
rop_top,bench_pixels_per_cycle,16
rop_top,cell_area_um2,7269.4
rop_top,core_area_um2,95843.1
rop_top,die_area_um2,95843.1
rop_top,excepted_endpoints,162
rop_top,exceptions,17
rop_top,flush_latency_spread,0
rop_top,hold_slack_ns,0.007311
rop_top,max_delays_ns,11.176
rop_top,period_ns,1.176
rop_top,power_mw,275.05
rop_top,setup_slack_ns,0.088268
rop_top,synth_cells,23855
rop_top,timed_endpoints,47098
rop_top,wire_length_um,547766
rop_top_950,bench_flush_latency_max,9
rop_top_950,bench_flush_latency_min,9
rop_top_950,bench_flush_latency_slice_0,9
rop_top_950,bench_flush_latency_slice_1,9
rop_top_950,bench_flush_latency_slice_2,9
rop_top_950,bench_flush_latency_slice_3,9
rop_top_950,bench_flush_latency_slice_4,9
rop_top_950,bench_flush_latency_slice_5,9
rop_top_950,bench_flush_latency_slice_6,9
rop_top_950,bench_flush_latency_slice_7,9
rop_top_950,bench_pixels_per_cycle,16
rop_top_950,cell_area_um2,7187.87
rop_top_950,core_area_um2,98194.6
rop_top_950,die_area_um2,98194.6
rop_top_950,excepted_endpoints,162
rop_top_950,exceptions,17
rop_top_950,flush_latency_spread,0
rop_top_950,hold_slack_ns,0.007035
rop_top_950,max_delays_ns,11.052
rop_top_950,period_ns,1.052
rop_top_950,power_mw,309.272
rop_top_950,setup_slack_ns,0.024039
rop_top_950,synth_cells,26672
rop_top_950,timed_endpoints,49602
rop_top_950,wire_length_um,557522
rop_top_eco1,bench_flush_latency_max,9
rop_top_eco1,bench_flush_latency_min,9
rop_top_eco1,bench_flush_latency_slice_0,9
rop_top_eco1,bench_flush_latency_slice_1,9
rop_top_eco1,bench_flush_latency_slice_2,9
rop_top_eco1,bench_flush_latency_slice_3,9
rop_top_eco1,bench_flush_latency_slice_4,9
rop_top_eco1,bench_flush_latency_slice_5,9
rop_top_eco1,bench_flush_latency_slice_6,9
rop_top_eco1,bench_flush_latency_slice_7,9
rop_top_eco1,bench_pixels_per_cycle,16
rop_top_eco1,cell_area_um2,7269.4
rop_top_eco1,core_area_um2,95843.1
rop_top_eco1,die_area_um2,95843.1
rop_top_eco1,excepted_endpoints,162
rop_top_eco1,exceptions,17
rop_top_eco1,flush_latency_spread,0
rop_top_eco1,hold_slack_ns,0.007311
rop_top_eco1,max_delays_ns,11.176
rop_top_eco1,period_ns,1.176
rop_top_eco1,power_mw,276.615
rop_top_eco1,setup_slack_ns,0.088268
rop_top_eco1,synth_cells,23855
rop_top_eco1,timed_endpoints,47098
rop_top_eco1,wire_length_um,547766
rop_top_eco2,bench_flush_latency_max,9
rop_top_eco2,bench_flush_latency_min,9
rop_top_eco2,bench_flush_latency_slice_0,9
rop_top_eco2,bench_flush_latency_slice_1,9
rop_top_eco2,bench_flush_latency_slice_2,9
rop_top_eco2,bench_flush_latency_slice_3,9
rop_top_eco2,bench_flush_latency_slice_4,9
rop_top_eco2,bench_flush_latency_slice_5,9
rop_top_eco2,bench_flush_latency_slice_6,9
rop_top_eco2,bench_flush_latency_slice_7,9
rop_top_eco2,bench_pixels_per_cycle,16
rop_top_eco2,cell_area_um2,7470.84
rop_top_eco2,core_area_um2,95843.1
rop_top_eco2,die_area_um2,95843.1
rop_top_eco2,excepted_endpoints,162
rop_top_eco2,exceptions,17
rop_top_eco2,flush_latency_spread,0
rop_top_eco2,hold_slack_ns,0.007378
rop_top_eco2,max_delays_ns,11.176
rop_top_eco2,period_ns,1.176
rop_top_eco2,power_mw,276.85
rop_top_eco2,setup_slack_ns,0.046405
rop_top_eco2,synth_cells,23869
rop_top_eco2,timed_endpoints,47102
rop_top_eco2,wire_length_um,580390
