source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/pins.tcl
load_netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
lassign [instances_of dfu_partition] part0 part1 part2 part3
lassign [instances_of fakeram7_256x256] line0 line1
lassign [instances_of fakeram7_128x64] dir0 dir1
set part_width [micron [[$part0 getMaster] getWidth]]
set part_height [micron [[$part0 getMaster] getHeight]]
set line_width [micron [[$line0 getMaster] getWidth]]
set line_height [micron [[$line0 getMaster] getHeight]]
set dir_height [micron [[$dir0 getMaster] getHeight]]

# OUTLINE
# Two columns of partitions with 6 um channels between them and to the die edges, and the spine
# between the rows. Each bank's line macro and directory stand in one column in the spine, 8 um from
# the partitions above and below, the widest channel the specification allows, so the spine is that
# column's height unless the top's own cells need more room at 60%. The macros block M4, so every
# east-west net of the spine passes a column on M6 or in those two channels. A global route of the
# placed top at 5 rounds left 870 gcells over capacity with 6 um, all but 3 of them over bank 1's
# column, which the AXI4 traffic from the east end has to pass, and 34 with 8.1 um (runs T30 and
# T32P).
set channel 6.0
set column_channel 8.0
set utilization 0.60
set placement_growth 1.05
set cell_area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [micron [micron [[$inst getMaster] getArea]]]}]
  }
}
set width [expr {2 * $part_width + 3 * $channel}]
set column_height [expr {$line_height + $dir_height}]
set macro_area [expr {2 * $line_width * $line_height + 2 * [micron [micron [[$dir0 getMaster] getArea]]]}]
set row 0.27
set spine_height [expr {max(floor(($column_height + 2 * $column_channel) / $row) * $row,
                            ceil(($cell_area * $placement_growth / $utilization + $macro_area) / $width / $row) * $row)}]
set height [expr {2 * $part_height + $spine_height + 2 * $channel}]
set width [expr {ceil($width / 0.054) * 0.054}]
set height [expr {ceil($height / $row) * $row}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
puts [format "outline: die %.2f x %.2f um, spine %.2f um, cells %.0f um2" $width $height $spine_height $cell_area]

# PARTITIONS
# Origins on the 0.048 um grid keep the partitions' M5 pins on the top's tracks. The north pair is
# mirrored about the x axis, so that every partition's core port faces the die edge and its spine
# port the spine.
proc place_block {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid 0.048
  $inst setOrient $orientation
  $inst setLocation [expr {round(round($x / $grid) * $grid * $dbu)}] [expr {round(round($y / $grid) * $grid * $dbu)}]
  $inst setPlacementStatus FIRM
}
set west_x $channel
set east_x [expr {2 * $channel + $part_width}]
set south_y $channel
set north_y [expr {$channel + $part_height + $spine_height}]
place_block $part0 $west_x $north_y MX
place_block $part1 $east_x $north_y MX
place_block $part2 $west_x $south_y R0
place_block $part3 $east_x $south_y R0

# TAG BANKS
# Bank 0 stands west of the centre and bank 1 east of it, pins facing the crossbar between them. The
# directory stands on its line macro, its read data next to the line macro's address pins, so the
# directory read, compare and way select stay short. With 50 um between the banks, a global route of
# the placed top left 7,158 tracks over capacity after 5 rounds, most of them at bank 1's pins, and
# 80 um left 5,442 (runs T21 and T22).
set centre [expr {$width / 2}]
set crossbar_half_width 40.0
set column_y [expr {$channel + $part_height + ($spine_height - $column_height) / 2}]
set bank0_x [expr {$centre - $crossbar_half_width - $line_width}]
set bank1_x [expr {$centre + $crossbar_half_width}]
place_block $line0 $bank0_x $column_y MY
place_block $line1 $bank1_x $column_y R0
set dir_y [micron [[$line0 getBBox] yMax]]
place_block $dir0 [expr {[micron [[$line0 getBBox] xMax]] - [micron [[$dir0 getMaster] getWidth]]}] $dir_y MY
place_block $dir1 [micron [[$line1 getBBox] xMin]] $dir_y R0
foreach inst [list $part0 $part1 $part2 $part3 $line0 $dir0 $line1 $dir1] {
  set box [$inst getBBox]
  puts [format "block %s %s at %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# The spine is rounded down to whole rows, so the columns' channels stay within the limit after the
# grid snap. A spine that the cells make taller would widen them.
set below [expr {[micron [[$line0 getBBox] yMin]] - [micron [[$part2 getBBox] yMax]]}]
set above [expr {[micron [[$part0 getBBox] yMin]] - $dir_y - $dir_height}]
puts [format "column channels: %.3f um below, %.3f um above" $below $above]
if {max($below, $above) > $column_channel} {
  error "a tag-bank column stands more than $column_channel um from a partition"
}

# PINS
# Core ports and the partitions' chains cross the die edge level with the partition pins they feed.
# AXI4 enters the east end of the spine, the command link, TAP, clock, resets and test controls its
# west end, with the top's own chains spread over the west end.
set spine_from [expr {($channel + $part_height) / $height}]
set spine_to [expr {($channel + $part_height + $spine_height) / $height}]
set spine_span [expr {$spine_to - $spine_from}]
place_pin_group east {axi_*} [expr {$spine_from + 0.05 * $spine_span}] [expr {$spine_to - 0.05 * $spine_span}]
place_scan_pins west {32 33 34 35} $spine_from $spine_to
place_pins_by_block {core*}
# A partition's chains leave its spine edge, and global routing gives M7 no capacity over a partition.
# Ports level with those pins sent 16 chains straight across the partitions, each one track over
# capacity along its whole length (run T22). Each chain's port therefore stands at the channel nearest
# to its partition pin, so the chain runs down that channel and along the spine.
set channels [list [expr {$west_x / 2}] [expr {($west_x + $part_width + $east_x) / 2}] \
  [expr {($east_x + $part_width + $width) / 2}]]
place_pins_by_block {scan_in* scan_out*} $channels
place_pin_group west {cmd_*} [expr {$spine_from + 0.05 * $spine_span}] [expr {$spine_from + 0.55 * $spine_span}]
place_pin_group west {clk rst_n scan_en scan_mode} [expr {$spine_from + 0.55 * $spine_span}] \
  [expr {$spine_from + 0.70 * $spine_span}]
place_pin_group west {tck trst_n tms tdi tdo} [expr {$spine_from + 0.70 * $spine_span}] \
  [expr {$spine_from + 0.95 * $spine_span}]
check_pins_placed

# ROWS AND TAPS
# Rows stop 1 um from the partitions and the macros' backs, and 2 um from a macro's pin side.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 1.0

# RESET SYNCHRONIZER
# The synchronizer is fixed in the spine, level with the west partitions' rst_n pins, so that its
# port net runs to the four partitions and the gated outputs without a detour. A fence is not used:
# global placement averages the overflow of a fence's region with the die's, so a ten-cell fence set
# off the routability and timing steps long before the die's cells had spread. Repair still resizes
# fixed cells in place, so each cell gets a row of its own with 2 um free to its right.
lassign [[$part0 findITerm rst_n] getAvgXY] found north_x north_y
lassign [[$part2 findITerm rst_n] getAvgXY] found south_x south_y
set sync_x [expr {($north_x + $south_x) / 2}]
set sync_y [expr {($north_y + $south_y) / 2}]
set sync_cells {}
foreach inst [$block getInsts] {
  if {[string match u_reset_sync/* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend sync_cells $inst
  }
}
set sync_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sync_cells]
set row_height [expr {round($row * $dbu)}]
set column_bottom [expr {$sync_y - [llength $sync_cells] / 2 * $row_height}]
set column {}
foreach sync_row [$block getRows] {
  set box [$sync_row getBBox]
  if {[$box xMin] <= $sync_x && $sync_x < [$box xMax] && [$box yMin] >= $column_bottom} {
    lappend column [list [$box yMin] $sync_row]
  }
}
set column [lrange [lsort -integer -index 0 $column] 0 [expr {[llength $sync_cells] - 1}]]
if {[llength $column] < [llength $sync_cells]} {
  error "[llength $column] rows at the reset synchronizer's place, [llength $sync_cells] wanted"
}
set room [expr {round(2.0 * $dbu)}]
foreach inst $sync_cells entry $column {
  set sync_row [lindex $entry 1]
  set row_box [$sync_row getBBox]
  set site_width [[$sync_row getSite] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isPlaced] && ![[$other getMaster] isBlock] && [$box yMin] == [$row_box yMin]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set x [expr {[$row_box xMin] + ($sync_x - [$row_box xMin]) / $site_width * $site_width}]
  set width [[$inst getMaster] getWidth]
  foreach span [lsort -integer -index 0 $taken] {
    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width + $room} {
      set x [lindex $span 1]
    }
  }
  $inst setOrient [$sync_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
}
puts [format "reset synchronizer: %d cells fixed in rows from %.2f um at %.2f um" [llength $sync_cells] \
  [micron [lindex $column 0 0]] [micron $sync_x]]

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# SCAN ENABLE
# The top's own scan flops and clock gates move behind a buffer of their own, which placement gives
# its fanout tree, and the partitions' scan_en pins keep the port's net. Their 491 ps setup then
# follows a short buffered path from the west edge instead of the leaves of a tree of 7,000 loads.
set scan_net [[$block findBTerm scan_en] getNet]
set tree_net [odb::dbNet_create $block scan_en_cells]
set tree_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] scan_en_cells_buffer]
set moved 0
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $tree_net
    incr moved
  }
}
[$tree_buffer findITerm A] connect $scan_net
[$tree_buffer findITerm Y] connect $tree_net
puts "scan enable: $moved cell pins behind scan_en_cells_buffer, [llength [$scan_net getITerms]] pins left on scan_en"

save_checkpoint 2_floorplan
