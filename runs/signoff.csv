name,figure,value
dfu_partition,bench_descriptors_per_cycle,3.224
dfu_partition,bench_fill_latency_cycles,13
dfu_partition,bench_hit_latency_cycles,6
dfu_partition,bench_misses_in_flight_max,24
dfu_partition,bench_peak_end_ns,8323.2
dfu_partition,bench_peak_start_ns,6812.8
dfu_partition,bench_queue_full_fills,65
dfu_partition,bench_tag_miss_percent,4.93
dfu_partition,cell_area_um2,13292.1
dfu_partition,core_area_um2,25730.3
dfu_partition,die_area_um2,27134.9
dfu_partition,excepted_endpoints,32
dfu_partition,exceptions,6
dfu_partition,hold_slack_ns,-0.025304
dfu_partition,max_delays_ns,0.943
dfu_partition,period_ns,0.943
dfu_partition,power_mw,33.8308
dfu_partition,setup_slack_ns,-0.116413
dfu_partition,synth_cells,68579
dfu_partition,timed_endpoints,101391
dfu_partition,wire_length_um,670245
