# CHAIN PORTS
# The flow frees scan_en and scan_mode and times the shift paths at the functional period, so the chain
# ports take the figure of the spine ports beside them. Sign-off times them in shift alone.
# The one-cycle bounds that func.sdc puts on these ports would, once the tree is built, count the
# launch clock's latency against a required time without one, so the port delays below replace them.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set clk_edge [at_mean_arrival clk]
set_input_delay {*}$clk_edge -max 600 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 600 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# RESET
# Routing cost the reset's paths into the miss tracker 50 to 75 ps more than any estimate before it
# (P33 read -112.4 ps from rst_n after routing, where repair on global routes had left -36.7 ps), so
# the flow times rst_n 60 ps later than the functional constraints and repair keeps that margin.
set_input_delay {*}$clk_edge -max 360 [get_ports rst_n]
