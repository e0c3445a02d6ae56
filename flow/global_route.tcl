# LAYER ADJUSTMENTS
# Signals and clocks stay on the layers that the floorplan set, M2 to M5 in the partition, and the
# database keeps. The M5 and M6 supply straps are obstructions to the router. With 0.5 on M2 and 0.4
# on M3, run P21 routed to one marker, but main's larger partition (run P28) then needed all 50 rounds
# and read -1538.6 ps from detoured reset wires. With 0.4 and 0.3, run P31's repaired partition routed
# afresh at -516.9 ps and -87.2 ps of hold, from tracker nets and gated clock leaves stretched to ten
# times their length around the tracker, while 0.3 and 0.2 gave -59.7 ps and -15.7 ps after 11
# rounds. Detailed routing then starts with more markers on M2 and M3 (34,800 after the first round
# at 0.25 on every layer, against 27,990 for P21).
set tech [ord::get_db_tech]
foreach {layer adjustment} {M2 0.3 M3 0.2 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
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
