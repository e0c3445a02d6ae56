source $::env(FLOW_DIR)/platform.tcl
set ::clock_tree_built 1
load_checkpoint 6_groute

set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE)]

# GLOBAL ROUTE
# The guides are made again from a fresh route of the repaired placement. The incremental route after
# repair, whose guides the database keeps, read -290.4 ps on P28b's partition, a fresh route in a
# session of its own -164.6 ps, and a second global_route in one session -190.5 ps with pins left
# unrouted, so the fresh route comes first here.
source $::env(FLOW_DIR)/global_route.tcl
route_globally $level_dir/6_route_congestion.rpt "global route of the route stage"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# DETAILED ROUTE
# ROUTE_ITERATIONS is the last round, counted from 0, and 64 by default as in the router. A quick route
# of a changing netlist may stop earlier, and the markers it leaves are counted below. The routed
# database is saved before fill, so that a failure after this point does not cost the route.
detailed_route -output_drc $level_dir/6_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $level_dir/6_route_unfilled.odb

# FILL
# Each threshold voltage needs its own fillers, since a row takes the implant of the cells beside a gap.
set fillers [masters_matching {^FILLER(xp5)?_ASAP7_75t_}]
filler_placement $fillers
check_placement -verbose
global_connect

# REPORTS
write_stage_report 6_route [list "router violations $violations"]

save_checkpoint 6_route
