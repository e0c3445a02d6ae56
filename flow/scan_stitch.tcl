# SCAN STITCH
# The chains of this level are the scan outputs that the RTL ties low. Their scan flops are cut into
# equal strips across the pin edge, one strip a chain in the order of the pins. A chain runs from
# its scan_in into the core along the first half of its strip and back along the second half to its
# scan_out, so both ends stay at the edge. SDFHx1 has only QN, so every stage inverts.
set block [ord::get_db_block]
set die [$block getDieArea]

# Follows a net back through buffers to its driver; returns the cells on the way, driver last.
proc driver_cells {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] &&
      [string match TIELO* [[[lindex [driver_cells [$bterm getNet]] end] getMaster] getName]]} {
    lappend chains $chain
  }
}
if {![llength $chains]} {
  error "scan stitch: no scan_out port is tied low"
}

# Position along the pin edge and depth into the core, for a point on a given edge.
proc edge_coordinates {edge x y} {
  global die
  switch $edge {
    north { return [list $x [expr {[$die yMax] - $y}]] }
    south { return [list $x [expr {$y - [$die yMin]}]] }
    west { return [list $y [expr {$x - [$die xMin]}]] }
    east { return [list $y [expr {[$die xMax] - $x}]] }
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set gaps [dict create north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

set edge [pin_edge [$block findBTerm "scan_in\[[lindex $chains 0]\]"]]
set ordered {}
foreach chain $chains {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend ordered [list $chain [lindex [edge_coordinates $edge {*}[centre $box]] 0]]
}
set chains {}
foreach entry [lsort -real -index 1 $ordered] {
  lappend chains [lindex $entry 0]
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
    set box [$inst getBBox]
    lappend flops [list $inst {*}[edge_coordinates $edge {*}[centre $box]]]
  }
}
set flops [lsort -integer -index 1 $flops]

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set count [llength $chains]
set total [llength $flops]
set lengths {}
for {set index 0} {$index < $count} {incr index} {
  set chain [lindex $chains $index]
  set strip [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set inward [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set outward [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry [concat $inward $outward] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
  }

  # The tie and any buffer behind it go once they drive nothing else.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_out getNet]
  set cells [driver_cells $constant]
  $scan_out disconnect
  $scan_out connect $net
  foreach cell $cells {
    set output [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
    if {[$output getBTermCount] || [llength [$output getITerms]] > 1} {
      break
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  lappend lengths [llength $strip]
}
puts "scan stitch: [llength $chains] chains on the $edge edge, lengths $lengths"
