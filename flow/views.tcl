source $::env(FLOW_DIR)/platform.tcl

# The placed database with ideal clocks stands in for the block until it is routed.
read_db $::env(VIEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/$level/views.sdc
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib

# The abstract blocks every layer the block uses over its whole outline, so the top routes over it only
# above M6.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
}
