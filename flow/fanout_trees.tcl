# FANOUT TREES
# repair_design strings the loads of a wide net (scan_en reaches every flop) into chains of buffers,
# tens of stages deep. Nets with more than 48 loads get a tree here instead: the loads are cut by
# halves across their longer spread until each group has 16 at most, a BUFx4 at each group's centre
# drives it, and the buffers are grouped again by eight under BUFx12f until eight or fewer are left.
# Clock nets are left to the clock tree and tie nets to repair_tie_fanout.
set block [ord::get_db_block]
set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set branch_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Splits {iterm x y} entries into groups of at most size, by halves across the longer spread.
proc split_groups {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

proc iterm_entry {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tree_count 0
set tree_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set skip 1
    }
    if {[$iterm isInputSignal]} {
      lappend loads [iterm_entry $iterm]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set skip 1
      }
    }
  }
  if {$skip || [llength $loads] <= 48} {
    continue
  }
  set size 16
  set master $leaf_buffer
  set level 0
  while {[llength $loads] > 8} {
    set inputs {}
    foreach group [split_groups $loads $size] {
      set xs [lmap entry $group {lindex $entry 1}]
      set ys [lmap entry $group {lindex $entry 2}]
      set name "[$net getName]_tree${level}_[llength $inputs]"
      # The buffer takes a name of its own, since a netlist refuses an instance named as a net.
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      $buffer setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
        [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $output
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
      }
      lappend inputs [iterm_entry [$buffer findITerm A]]
      incr tree_buffers
    }
    set loads $inputs
    set size 8
    set master $branch_buffer
    incr level
  }
  foreach entry $loads {
    [lindex $entry 0] connect $net
  }
  incr tree_count
}
puts "fanout trees: $tree_count nets, $tree_buffers buffers"
