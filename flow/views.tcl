source $::env(FLOW_DIR)/platform.tcl

# The routed database with its extracted wires and the built tree. Each model then carries the clock
# latency at its pins, which the top's tree allows for.
read_db $level_dir/7_final.odb
read_spef $level_dir/7_final.spef
read_sdc constraints/$level/views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib

# The abstract blocks every layer the block uses over its whole outline, so the top routes over it only
# above M6.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
