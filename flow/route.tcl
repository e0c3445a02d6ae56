source $::env(FLOW_DIR)/platform.tcl
set ::clock_tree_built 1
load_checkpoint 5_cts

set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE)]

# GLOBAL ROUTE
# Signals and clocks stay on the layers that the floorplan set, M2 to M5 in the partition, and the
# database keeps. The M5 and M6 supply straps are obstructions to the router. With 0.25 on every
# layer, M2 and M3 came out 55% used and M5 15%, and detailed routing left 34,800 markers after its
# first round, three quarters of them on M2 and M3. The lower layers are therefore held back harder.
set tech [ord::get_db_tech]
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level >= [$block getMinRoutingLayer] && $level <= [$block getMaxRoutingLayer]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# CLOCK LAYERS
# The top routes its clocks on M4 and above, since the tree is sized for M5 wires. On T25's tree, hold
# repair on global routes stood at -140.8 ps for over 50 rounds with the full layer range (T26), and
# started from -76.5 ps with M4 to M7 (T27). In the partition M4 and M5 are the busiest layers and
# carry the straps, and the same limit raised the setup skew on global routes from 249.9 to 303.2 ps
# and the hold to repair from -52.0 to -207.5 ps (P22, P22b), so the partition keeps M2 to M5.
set clock_layers [dict create chitwan_dfu M4-M7 dfu_partition M2-M5]
set_routing_layers -clock [dict get $clock_layers $level]
pin_access
# The top's first route (run T20) ended with 27 gcells one track over capacity, scattered single gcells
# beside the tag banks' macro pins on M4 and M6, and stopped. Detailed routing has room to resolve a
# handful of such gcells, so global routing may finish with congestion, but only up to a bound: more
# than 100 overflowing gcells means the floorplan or placement is wrong, and the stage fails.
proc check_overflow {report what bound} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  puts "$what: $count gcells over capacity (at most $bound)"
  if {$count > $bound} {
    error "$what left $count gcells over capacity, more than $bound"
  }
}
set max_overflow_gcells 100
file delete -force $level_dir/6_congestion.rpt $level_dir/6_congestion_repair.rpt
global_route -congestion_report_file $level_dir/6_congestion.rpt -congestion_iterations 50 -allow_congestion \
  -verbose
check_overflow $level_dir/6_congestion.rpt "global route" $max_overflow_gcells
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
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/6_congestion_repair.rpt -allow_congestion
check_overflow $level_dir/6_congestion_repair.rpt "global route after repair" $max_overflow_gcells
estimate_parasitics -global_routing
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so both commands find nothing here, and stay for the
# top's partitions and any rule that is added.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas

write_stage_report 6_groute
write_guides $level_dir/6_route.guide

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
