source $::env(FLOW_DIR)/platform.tcl
load_checkpoint 3_pdn

set block [ord::get_db_block]

# Cells that the placer and repair may not choose. SLVT is kept for timing repair.
set_dont_use [get_lib_cells [concat $::env(DONT_USE) {*_ASAP7_75t_SL}]]

# GLOBAL PLACEMENT
# The target density leaves the standard cells a tenth more room than an even spread over the free core,
# and is at least 0.5. The top's cells fill a fifth of its free core, and spread that thin, the tag
# banks' logic ran across the spine in chains of wire buffers.
set core_area [[$block getCoreArea] area]
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
  }
}
set density [expr {min(0.95, max(0.5, double($cell_area) / ($core_area - $macro_area) + 0.10))}]
# Timing-driven placement would keep its trial buffers, which chain the loads of wide nets; the trees
# below replace them. The congestion estimate counts the tracks of the signal layers set at the floorplan.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $density

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# ELECTRICAL REPAIR
buffer_ports
source $::env(FLOW_DIR)/fanout_trees.tcl
estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# TIMING REPAIR
# Synthesis maps to small drives, so setup is repaired here on the placed wires. SLVT is allowed for
# the paths that LVT cannot close, and the share is held to the specification's 28% by the floorplan
# check. The 20 ps margin is kept for the clock tree and routing, which placement does not see.
unset_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
set_dont_use [get_lib_cells $::env(DONT_USE)]
repair_timing -setup -setup_margin 20 -max_buffer_percent 10

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_constrained "after placement"

# Every macro lies in the core, on the manufacturing grid, and overlaps no other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Every supply pin is on its net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# REPORTS
# Repair's own figure predates legalization, so the wires are estimated again for the reports.
estimate_parasitics -placement
write_stage_report 4_place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $level_dir/4_place_paths.rpt

save_image -web -width 1200 $level_dir/4_place.png

save_checkpoint 4_place
