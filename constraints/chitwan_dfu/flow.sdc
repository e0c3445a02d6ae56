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

# RESET BYPASS
# The freed scan_mode opens the synchronizer's bypass from rst_n to every register and gated output.
# Shift, where the bypass is in use, gives those paths two cycles, and so does the flow. The bounds of
# func.sdc on the assertion through the synchronizer name their ends as well, so they take precedence.
set_max_delay -ignore_clock_latency 1886 -from [get_ports rst_n]

# TEST CONTROL SETUP
# scan_en and scan_mode are 0 in func and mbist and change only in shift, whose 10 ns period leaves
# 8 ns after the 2 ns port budget. Eight functional periods (7,544 ps) fit inside that, so the flow
# times their setup over eight cycles and keeps their hold at the launch edge. Timed in one cycle,
# scan_en into u_part3 stopped the tree stage's repair at -94.6 ps for over 500 rounds. Sign-off holds
# both ports constant in every mode, so it judges no path from them.
set_multicycle_path -setup 8 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold 7 -from [get_ports {scan_en scan_mode}]
