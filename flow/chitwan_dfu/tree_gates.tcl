# GATED LEAVES
# The tree builder gives every clock gate a tree of two buffer levels under it, even for four
# registers, which puts the gate's clock pin 80 to 143 ps ahead of its registers at SS, and the
# gate's enable must arrive that much earlier than a register's data. A gate with few registers
# drives them itself here, as an ICGx5, and one with more drives them through a single BUFx12 at
# their centre. Larger gated trees are kept.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set direct_sinks 16
set buffered_sinks 64
set gates_direct 0
set gates_buffered 0
set tree_cells_removed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }

  # The gate's tree: its buffers, their dummy loads and the register clock pins below them.
  set sinks {}
  set cells {}
  set nets [list $gated_net]
  set plain 1
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [$cell getMaster]
      set output [$cell findITerm Y]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $load
      } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
        set plain 0
      } elseif {$output ne "NULL" && [$output getNet] eq "NULL"} {
        lappend cells $cell
      } elseif {$output ne "NULL" && [string match BUF* [$master getName]]} {
        lappend cells $cell
        lappend nets [$output getNet]
      } else {
        set plain 0
      }
    }
  }
  if {!$plain || ![llength $cells] || ![llength $sinks] || [llength $sinks] > $buffered_sinks} {
    continue
  }

  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    $sink disconnect
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  incr tree_cells_removed [llength $cells]
  $gate swapMaster $gate_master

  set leaf_net $gated_net
  if {[llength $sinks] > $direct_sinks} {
    set name clkleaf_[incr gates_buffered]
    set leaf [odb::dbInst_create $block $leaf_master $name]
    $leaf setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block $name]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated_net
    [$leaf findITerm Y] connect $leaf_net
  } else {
    incr gates_direct
  }
  foreach sink $sinks {
    $sink connect $leaf_net
  }
}
set gate_line [format "gated leaves: %d gates drive their registers, %d through one buffer, %d tree cells removed" \
  $gates_direct $gates_buffered $tree_cells_removed]
puts $gate_line
