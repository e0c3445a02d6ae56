# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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
# Every flop shifts.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the reset directly, past the top's synchronizer.
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# PORTS
set inputs [all_inputs -no_clocks]
set_input_delay {*}$clk_edge -max 2000 $inputs
set_input_delay {*}$clk_edge -min 0 $inputs
set_output_delay {*}$clk_edge -max 2000 [all_outputs]
set_output_delay {*}$clk_edge -min 0 [all_outputs]
