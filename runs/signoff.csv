name,figure,value
chitwan_dfu,cell_area_um2,8396.24
chitwan_dfu,core_area_um2,155757
chitwan_dfu,die_area_um2,157484
chitwan_dfu,excepted_endpoints,3355
chitwan_dfu,exceptions,21
chitwan_dfu,hold_slack_ns,-0.040826
chitwan_dfu,max_delays_ns,12.829
chitwan_dfu,period_ns,0.943
chitwan_dfu,setup_slack_ns,-0.145673
chitwan_dfu,synth_cells,48959
chitwan_dfu,timed_endpoints,59714
chitwan_dfu,wire_length_um,763498
dfu_partition,cell_area_um2,13025.7
dfu_partition,core_area_um2,25324.9
dfu_partition,die_area_um2,26718.5
dfu_partition,excepted_endpoints,32
dfu_partition,exceptions,6
dfu_partition,hold_slack_ns,-0.030155
dfu_partition,max_delays_ns,0.943
dfu_partition,period_ns,0.943
dfu_partition,setup_slack_ns,-0.614017
dfu_partition,synth_cells,66557
dfu_partition,timed_endpoints,100785
dfu_partition,wire_length_um,657494
