source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/pins.tcl

load_netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data_lo [$block findInst u_data_lo/u_macro]
set data_hi [$block findInst u_data_hi/u_macro]
set tag [$block findInst u_tag/u_macro]

# OUTLINE
# The core is sized for 57% after placement, one point over the specification's 56% to cover how much
# placement adds to a changed netlist. Buffers, repair and taps grew the scan netlist's cells by 4.0%
# (10,340 to 10,755 um2). The clock tree and timing repair add to the 57% later.
# It is square unless the west column of data and tag macros needs more height.
set utilization 0.57
set placement_growth 1.04
set scan_growth [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getArea] -
                       [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] getArea]}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
    if {[$master getName] eq "DFFHQNx1_ASAP7_75t_R"} {
      set cell_area [expr {$cell_area + $scan_growth}]
    }
  }
}
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization / $dbu / $dbu}]
set column_height [expr {[[$data_lo getMaster] getHeight] + [[$tag getMaster] getHeight]}]
set core_height [expr {max(sqrt($core_area), ($column_height / $dbu) + 4.0)}]

# Rows are 0.27 um and M4 tracks 0.048 um, so the core's corner sits on a multiple of both (2.16 um),
# which puts the macros' M4 pins on track when they stand on the core edge.
set row 0.27
set site 0.054
set margin 2.16
set core_height [expr {ceil($core_height / $row) * $row}]
set core_width [expr {ceil($core_area / $core_height / $site) * $site}]
set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height {*}[lrange $die 2 3]]

# MACROS
# Both data macros stand on the south core edge, the low half on the west edge and the high half on
# the east edge, with their pins (all on the master's left side) facing the centre. The tag macro
# stands on the west data macro, mirrored the same way.
set core_box [$block getCoreArea]
set core_lx [$core_box xMin]
set core_ly [$core_box yMin]
set core_ux [$core_box xMax]
proc place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
place_macro_at $data_lo $core_lx $core_ly MY
place_macro_at $tag $core_lx [[$data_lo getBBox] yMax] MY
place_macro_at $data_hi [expr {$core_ux - [[$data_hi getMaster] getWidth]}] $core_ly R0
foreach inst [list $data_lo $tag $data_hi] {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# PINS
# Core ports on the south edge: the response's low half under the low data macro, the high half under
# the high one, and the request and response control between them. Spine ports on the north edge: the
# configuration port to the west, R data, tag lookups and the clock and resets in the middle, BIST to
# the east. One pair of scan pins stands above each eighth of the width, where its chain is stitched.
place_scan_pins north {0 1 2 3 4 5 6 7}
place_pin_group south {core_rsp_data*} 0.02 0.40 0 127
place_pin_group south {core_req_* core_rsp_valid core_rsp_ready core_rsp_id* core_rsp_null} 0.40 0.60
place_pin_group south {core_rsp_data*} 0.60 0.98 128 255
place_pin_group north {cfg_*} 0.02 0.22
place_pin_group north {fetch_*} 0.22 0.30
place_pin_group north {fill_valid fill_slot* fill_error fill_data*} 0.30 0.49 0 127
place_pin_group north {clk rst_n scan_en scan_mode} 0.49 0.51
place_pin_group north {fill_data*} 0.51 0.70 128 255
place_pin_group north {tagq_* tagr_* tagu_*} 0.70 0.82
place_pin_group north {bist_*} 0.82 0.98
check_pins_placed

# ROWS AND TAPS
# Rows stop 2 um from a macro's side, which leaves room to reach its pins, and 1 um from its top. The
# macros' backs lie on the core edge. Taps every 25 um leave every cell within 12.5 um of a tap in its
# row, against the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 1.0

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

save_checkpoint 2_floorplan
