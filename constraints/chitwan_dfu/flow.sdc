# CHAIN PORTS
# The flow frees scan_en and scan_mode and times the shift paths at the functional period, so the chain
# ports take the core ports' figure. Sign-off times them in shift alone.
set clk_edge [at_mean_arrival clk]
set_input_delay {*}$clk_edge -max 380 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 380 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]
