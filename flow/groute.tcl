source $::env(FLOW_DIR)/platform.tcl
set ::clock_tree_built 1
load_checkpoint 5_cts

set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE)]

# GLOBAL ROUTE
source $::env(FLOW_DIR)/global_route.tcl
file delete -force $level_dir/6_congestion_first.rpt
route_globally $level_dir/6_congestion.rpt "global route"
estimate_parasitics -global_routing
report_clock_skew -digits 1

# REPAIR ON GLOBAL ROUTES
# Setup repair is capped as after the tree, and for the same reason: with the clock missed by about
# half a nanosecond here, it would otherwise run for hours.
repair_design
repair_timing -setup -repair_tns 10 -max_iterations 500 -skip_last_gasp -verbose
# The iteration bound does not stop hold repair: in T27 it ran 1,550 rounds and ended at its buffer cap
# (3,630 buffers, RSZ-0064), so the cap is its bound.
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -max_iterations 300 -verbose
# The incremental route writes its congestion report to the first route's file, so that one is kept
# under another name.
if {[file exists $level_dir/6_congestion.rpt]} {
  file rename $level_dir/6_congestion.rpt $level_dir/6_congestion_first.rpt
}
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -allow_congestion
check_overflow $level_dir/6_congestion.rpt "global route after repair" $max_overflow_gcells [utl::teeStringEnd]
estimate_parasitics -global_routing
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so both commands find nothing here, and stay for the
# top's partitions and any rule that is added.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas

write_stage_report 6_groute
write_guides $level_dir/6_groute.guide

save_checkpoint 6_groute
