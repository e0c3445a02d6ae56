# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view alone, so their delays get 10% each way.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TEST CONTROLS
# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer at the top is in use.
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# CORE PORT
# 380 ps lie outside the die, and 50 ps go to the top's port buffer (43 ps at the slow corner) and its
# channel of at most 8 um.
set core_inputs [get_ports {core_req_valid core_req_data* core_rsp_ready}]
set core_outputs [get_ports {core_req_ready core_rsp_valid core_rsp_data* core_rsp_id* core_rsp_null}]
set_input_delay {*}$clk_edge -max 430 $core_inputs
set_input_delay {*}$clk_edge -min 0 $core_inputs
set_output_delay {*}$clk_edge -max 430 $core_outputs
set_output_delay {*}$clk_edge -min 0 $core_outputs

# SPINE PORTS
# Every spine port is registered on both sides. Of the 915 ps left after uncertainty, the partition keeps
# 315 ps for clock-to-output or setup and the wire to its north edge, and the top gets 600 ps to cross
# the spine (up to about 250 um from the centre for the fill and tag paths) and its crossbar.
set spine_inputs [get_ports {fetch_ready fill_* tagq_ready tagr_* cfg_valid cfg_op* cfg_ctx* cfg_entry_valid
  cfg_heap_* cfg_aperture_* cfg_key* bist_req}]
set spine_outputs [get_ports {fetch_valid fetch_addr* fetch_slot* tagq_valid tagq_page* tagq_slot* tagq_resend tagq_extra* tagu_*
  cfg_ack bist_ack bist_done bist_fail* bist_signature*}]
set_input_delay {*}$clk_edge -max 600 $spine_inputs
set_input_delay {*}$clk_edge -min 0 $spine_inputs
set_output_delay {*}$clk_edge -max 600 $spine_outputs
set_output_delay {*}$clk_edge -min 0 $spine_outputs

# RESET
# The synchronized reset comes from the west end of the spine. 300 ps leave time to spread it over the
# partition and to gate the ready and valid outputs within their budgets.
set_input_delay {*}$clk_edge -max 300 [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]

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
