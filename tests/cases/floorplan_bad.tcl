read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# WEST DATA MACRO AT R0
# Still on the west core edge, but its pins now face the die edge.
set data_lo [$block findInst u_data_lo/u_macro]
$data_lo setPlacementStatus PLACED
$data_lo setOrient R0
$data_lo setLocation [$core xMin] [$core yMin]
$data_lo setPlacementStatus FIRM

# CORE PIN ON THE NORTH EDGE
set die [$block getDieArea]
place_pin -pin_name core_req_valid -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu + 0.012}] [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# CELL IN THE TAG MACRO'S KEEP-OUT
set tag_box [[$block findInst u_tag/u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$tag_box xMax] + $dbu / 2}] [expr {[$tag_box yMin] + 10 * $dbu}]
    break
  }
}

# BROKEN CHAIN
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# HALF THE RVT CELLS IN SLVT
# Each flavour has the same cells, so every second RVT cell with an SLVT twin is swapped.
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_R$} $name -> cell] && ![string match TAPCELL* $name]} {
    set twin [[ord::get_db] findMaster ${cell}_SL]
    if {$twin ne "NULL" && [incr count] % 2 == 0} {
      $inst swapMaster $twin
    }
  }
}

# LOGIC UNDER TARGET, FILLED
# Logic cells other than flops and the intruder above are removed until the cells fill 50% of the
# core, and fill and decap then cover every free site, as the route stage leaves them.
set target [expr {0.50 * [$core area]}]
set area 0
foreach inst [$block getInsts] {
  set area [expr {$area + [[$inst getMaster] getArea]}]
}
foreach inst [$block getInsts] {
  if {$area <= $target} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(BUFx2_|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {$area - [$master getArea]}]
  odb::dbInst_destroy $inst
}
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAPx(10|4|1)|FILLER(xp5)?)_ASAP7_75t_} [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
filler_placement $fill

write_db $::env(BAD_DATABASE)
