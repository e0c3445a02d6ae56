# CHAIN PORTS
# The flow frees scan_en and scan_mode and times the shift paths at the functional period, so the chain
# ports take the core ports' figure. Sign-off times them in shift alone.
# The one-cycle bounds that func.sdc puts on these ports would, once the tree is built, count the
# launch clock's latency against a required time without one, so the port delays below replace them.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set clk_edge [at_mean_arrival clk]
set_input_delay {*}$clk_edge -max 380 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 380 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# RESET ASSERTION
# Every ready and valid output must be 0 at the receiver's first edge after rst_n falls. For a reset
# launched on a clk edge that is one cycle from the pin to the receiver, its input budget included.
# The timer does not trace the synchronizer's clear arc, so the bound is set here, where the freed
# scan_mode opens the synchronizer's bypass, which runs through the same gates and wires.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n] \
  -to [get_ports {core*_req_ready core*_rsp_valid cmd_ready axi_arvalid axi_rready}]
