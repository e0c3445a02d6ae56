# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Every flop shifts.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the reset directly, past the synchronizer.
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set tck_edge [at_mean_arrival tck]

# CLK PORTS
set clk_inputs [get_ports {core*_req_valid core*_req_data* core*_rsp_ready cmd_valid cmd_data* axi_arready scan_en scan_mode
  axi_rvalid axi_rdata* axi_rresp* axi_rid* scan_in*}]
set clk_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* core*_rsp_id* core*_rsp_null
  cmd_ready axi_arvalid axi_araddr* axi_arid* axi_rready scan_out*}]
set_input_delay {*}$clk_edge -max 2000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 2000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# TEST ACCESS PORT
# tdo leaves on the falling edge of tck, so it has half a period less the 5 ns outside.
set_input_delay {*}$tck_edge -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max 5000 [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# As in func, and hold is not checked from the pins. With scan_mode at 1, rst_n reaches the flops'
# synchronous resets past the synchronizer, and the ports carry no transfers, so every flop gets the
# two cycles of the functional clock that func gives them.
set_max_delay -ignore_clock_latency 1886 -from [get_ports rst_n]
# The output gating takes the rest of the shift cycle, since 1886 ps lie under the outputs' 2 ns budget
# and the tester strobes no ready or valid output while rst_n is low.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to $clk_outputs
# As in func for trst_n.
set_max_delay -ignore_clock_latency 943 -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# CLOCK CROSSINGS
# As in func: the crossings between tck and clk are bounded to 943 ps of data delay, without hold.
set_max_delay -ignore_clock_latency 943 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
