# LAYER ADJUSTMENTS
# Signals and clocks stay on the layers that the floorplan set, M2 to M5 in the partition, and the
# database keeps. The M5 and M6 supply straps are obstructions to the router. With 0.25 on every
# layer, M2 and M3 came out 55% used and M5 15%, and detailed routing left 34,800 markers after its
# first round, three quarters of them on M2 and M3, so the lower layers are held back harder. With
# 0.5 on M2 and 0.4 on M3, main's partition (run P28) needed all 50 rounds, still left 5 gcells over
# capacity, and read -1538.6 ps, where detours had stretched the reset tree's wires to 345 to 477 ps
# each and a requester gate's branch to 483 ps at the fast corner. With 0.4 and 0.3 the same tree
# routed at -211.7 ps and -39.7 ps of hold.
set tech [ord::get_db_tech]
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set routing_level [[$tech findLayer $layer] getRoutingLevel]
  if {$routing_level >= [$block getMinRoutingLayer] && $routing_level <= [$block getMaxRoutingLayer]} {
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

# OVERFLOW BOUND
# The top's first route (run T20) ended with 27 gcells one track over capacity, scattered single gcells
# beside the tag banks' macro pins on M4 and M6, and stopped. Detailed routing has room to resolve a
# handful of such gcells, so global routing may finish with congestion, but only up to a bound: more
# than 100 overflowing gcells means the floorplan or placement is wrong, and the stage fails.
source $::env(FLOW_DIR)/overflow.tcl
set max_overflow_gcells 100
