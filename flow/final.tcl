source $::env(FLOW_DIR)/platform.tcl
set ::clock_tree_built 1
load_checkpoint $::env(ROUTED)

set block [ord::get_db_block]
global_connect

# CHECKS
# Every cell is legal, every net routed, and both supply nets hold together.
check_placement -verbose
check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_routed
check_constrained "in the routed design"

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches from the database.
save_checkpoint 7_final
write_def $level_dir/7_final.def
write_verilog -remove_cells [masters_matching {^(TAPCELL|FILLER|DECAP)}] $level_dir/7_final.v

# PARASITICS
# One set of extraction rules serves every corner, and each corner reads the SPEF on its own, so that
# the fast corner's hold sees the extracted wires too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/7_final.spef
foreach corner $corners {
  read_spef -corner $corner $level_dir/7_final.spef
}

# REPORTS
utl::redirectStringBegin
report_clock_skew -digits 1
set skew [string trim [utl::redirectStringEnd]]
write_stage_report 7_final [list $skew]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 -scenes slow > $level_dir/7_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 -scenes fast >> $level_dir/7_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/7_final_electrical.rpt
