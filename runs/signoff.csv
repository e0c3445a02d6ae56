name,figure,value
dfu_partition,bench_descriptors_per_cycle,3.255
dfu_partition,bench_fill_latency_cycles,13
dfu_partition,bench_hit_latency_cycles,6
dfu_partition,bench_misses_in_flight_max,24
dfu_partition,bench_peak_end_ns,8323.2
dfu_partition,bench_peak_start_ns,6812.8
dfu_partition,bench_queue_full_fills,64
dfu_partition,bench_tag_miss_percent,4.66
dfu_partition,cell_area_um2,13824.6
dfu_partition,core_area_um2,26771.5
dfu_partition,die_area_um2,28203.8
dfu_partition,excepted_endpoints,32
dfu_partition,exceptions,6
dfu_partition,hold_slack_ns,-0.044274
dfu_partition,max_delays_ns,0.943
dfu_partition,period_ns,0.943
dfu_partition,power_mw,35.5149
dfu_partition,setup_slack_ns,-0.099406
dfu_partition,synth_cells,72932
dfu_partition,timed_endpoints,105150
dfu_partition,wire_length_um,703134
