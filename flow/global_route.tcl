# LAYER ADJUSTMENTS
# Signals and clocks stay on the layers that the floorplan set, M2 to M5 in the partition, and the
# database keeps. The M5 and M6 supply straps are obstructions to the router. The miss tracker below
# the north edge is the partition's densest routing, and where its gcells run out the router takes
# nets round it, up to ten times their pins' span, without reporting overflow. With 0.3 on M2 and 0.2
# on M3, P38's placement routed at -398.4 ps with ideal clocks, and at -151.1 ps with 0.2 and 0.1
# (run P39), and the route stage's fresh route on P38's tree at -131.1 ps against -513.9 ps. Detailed
# routing has not been run at these values. It gets more demand on M2 and M3 than at 0.3 and 0.2,
# with which P33 routed to 10 markers.
set tech [ord::get_db_tech]
foreach {layer adjustment} {M2 0.2 M3 0.1 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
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
