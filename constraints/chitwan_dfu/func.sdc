# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view alone, so their delays get 10% each way. The partitions' data macros
# are listed too, for flat timing of the whole hierarchy.
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TEST CONTROLS
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in use.
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set tck_edge [at_mean_arrival tck]

# CORE PORTS
set core_inputs [get_ports {core*_req_valid core*_req_data* core*_rsp_ready}]
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* core*_rsp_id* core*_rsp_null}]
set_input_delay {*}$clk_edge -max 380 $core_inputs
set_input_delay {*}$clk_edge -min 0 $core_inputs
set_output_delay {*}$clk_edge -max 380 $core_outputs
set_output_delay {*}$clk_edge -min 0 $core_outputs

# COMMAND LINK
set_input_delay {*}$clk_edge -max 420 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$clk_edge -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$clk_edge -max 420 [get_ports cmd_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports cmd_ready]

# AXI4 READ MASTER
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rid*}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_rready}]
set_input_delay {*}$clk_edge -max 470 $axi_inputs
set_input_delay {*}$clk_edge -min 0 $axi_inputs
set_output_delay {*}$clk_edge -max 470 $axi_outputs
set_output_delay {*}$clk_edge -min 0 $axi_outputs

# SCAN CHAINS
# With scan_en held at 0 the chains carry nothing, and the specification budgets their ports in shift
# alone. A bound of one cycle keeps them timed here. The output bound leaves out the launch clock's
# latency, because the port has no capture clock whose latency would offset it.
set_max_delay 943 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 943 -to [get_ports scan_out*]

# TEST CONTROLS
# Case analysis holds them in this mode. The flow frees them to repair hold on the shift paths, and
# their setup then gets the whole cycle, since they change only with the clock at its shift period.
set_input_delay {*}$clk_edge -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_en scan_mode}]

# TEST ACCESS PORT
# tdo leaves on the falling edge of tck, so it has half a period less the 5 ns outside.
set_input_delay {*}$tck_edge -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 5000 [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# rst_n clears the synchronizer's two flops, and trst_n clears the TAP. Their release is timed by the
# synchronizers, so hold is not checked from the pins. The registers, the partitions' included, take
# the synchronized reset on paths that the clock check times from the synchronizer's last flop.
# The timer ends a path at a clear pin, checks it only at release and does not follow the flop's
# clear arc, so the assertion of rst_n is bounded in two parts. The first reaches the synchronizer's
# clear pins, whose wire and buffers carry both edges, and nothing else, since case analysis closes
# the bypass beside them.
set_max_delay -ignore_clock_latency 60 -from [get_ports rst_n] -to [get_pins u_reset_sync/u_sync/sync_stage*/RESETN]
# The second starts at the synchronizer's last flop and reaches the fall of every ready and valid
# output through its gating, the partitions' included, with the output budget counted in. The flop's
# clock arc stands in for its clear arc, which Liberty makes at most 30 ps slower at SS, and the
# timer credits the clear pins with their recovery time (18 ps at SS). The two parts then add up to
# at most 930 ps, so a clk edge that comes a period after rst_n falls sees the outputs at 0.
set gated_outputs [get_ports {core*_req_ready core*_rsp_valid cmd_ready axi_arvalid axi_rready}]
set_max_delay -ignore_clock_latency 820 -from [get_cells u_reset_sync/u_sync/sync_stage2*] -fall_to $gated_outputs
# trst_n keeps one cycle, which its short path into the TAP meets with room.
set_max_delay -ignore_clock_latency 943 -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# CLOCK CROSSINGS
# tck and clk are asynchronous. The run bit and the done flag cross through two-flop synchronizers,
# and the status words are captured only once done is seen. Each crossing is bounded to one clk cycle
# of data delay, so the status words settle long before the capture; hold does not apply across.
set_max_delay -ignore_clock_latency 943 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
