name,figure,value
dfu_partition,cell_area_um2,12935.9
dfu_partition,core_area_um2,25316.3
dfu_partition,die_area_um2,26709.7
dfu_partition,excepted_endpoints,32
dfu_partition,exceptions,6
dfu_partition,hold_slack_ns,-0.014902
dfu_partition,max_delays_ns,0.943
dfu_partition,period_ns,0.943
dfu_partition,setup_slack_ns,-0.112402
dfu_partition,synth_cells,66830
dfu_partition,timed_endpoints,100641
dfu_partition,wire_length_um,643262
