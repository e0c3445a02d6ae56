source $::env(FLOW_DIR)/platform.tcl
load_checkpoint 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The bumps stand 50 um apart over the whole die, VDD and VSS in a checkerboard, and land on M9. M9
# and M8 pairs every 12.5 um put four pairs under each row and column of bumps. M7 straps carry the
# grid down over the partitions, and the top's own cells get the partition's M5 and M6 straps and
# rails; the partitions' obstructions cut those lower straps over the blocks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.192
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing; these pitches pass it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dfu_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs' M4 supply bars are reached by the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_128x64}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_checkpoint 3_pdn
