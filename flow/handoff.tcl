source $::env(FLOW_DIR)/platform.tcl
set ::clock_tree_built 1
read_db $level_dir/7_final.odb
foreach corner $corners {
  read_spef -corner $corner $level_dir/7_final.spef
}

# MODE CONSTRAINTS
# Each mode is read alone, as sign-off reads it, and written with its port delays against the built
# tree. The flow's own constraints stay out of the hand-off.
set mode $::env(MODE)
read_sdc constraints/$level/$mode.sdc
write_sdc -no_timestamp $level_dir/7_final_$mode.sdc
