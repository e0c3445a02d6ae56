# PARTITION LATENCY
# The partition's registers are taken midway between the shortest and longest paths of its tree.
source $::env(FLOW_DIR)/view_latency.tcl
set partition [lindex $blocks 0]
lassign [view_clock_latency build/$partition/${partition}_slow.lib] shortest longest
set partition_latency [expr {($shortest + $longest) / 2.0}]

# TARGET
# Each partition's registers are to meet the mean arrival at slow of the top's own registers, the SRAMs
# and the partitions apart, midway between early and late as the port budgets take it. The session
# gives late arrivals alone, and the view's latency carries no derate at the top, so the latency is
# scaled by the registers' late to midway ratio before it is taken from their late mean.
proc top_register_mean {blocks} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $cell_name] && $cell_name ni $blocks} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc partition_pin_target {blocks latency} {
  estimate_parasitics -placement
  set late [top_register_mean $blocks]
  return [expr {$late - $latency * $late / [mean_clock_arrival clk slow]}]
}

# Late arrivals at slow of the partitions' pins against their target, for the stage report.
proc partition_clock_line {blocks pins latency} {
  set parts {}
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    lappend parts [format "%s %.1f" $name [get_property [get_pins $name/clk] arrival_max_rise]]
  }
  return [format "partition clock pins at slow: %s, against %.1f ps for the view's %.1f ps" [join $parts ", "] \
    [partition_pin_target $blocks $latency] $latency]
}

# TAPS
# The clk port's net and every net of the register tree ahead of the clock gates can feed a
# partition, each net with its late arrival at slow and its driver's place. The port's net counts
# with the latest arrival at its loads.
proc clock_taps {block} {
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set arrival 0.0
  foreach load [[$port getNet] getITerms] {
    set pin [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  set taps [list [list $arrival [$port getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lassign [$output getAvgXY] found x y
        lappend taps [list [get_property [get_pins [string map {\\ {}} [$inst getName]]/Y] arrival_max_rise] \
          [$output getNet] $x $y]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $taps]
}

proc pin_arrival {name} {
  estimate_parasitics -placement
  return [get_property [get_pins $name/clk] arrival_max_rise]
}

# One buffer ahead of the pin, fed from the net that fed the pin or, for a pin not yet joined, from
# the tap. The buffer's own net is returned.
proc add_partition_buffer {block iterm input_net master x y name} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  if {[$iterm getNet] ne "NULL"} {
    set input_net [$iterm getNet]
    $iterm disconnect
  }
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $net
}

# The chain runs along the spine at the tap's height and then to the pin, from a buffer beside the
# tap's driver to one beside the pin, so that the pin sees a sharp edge as its view assumes.
proc add_partition_chain {block iterm tap_net master tap_x tap_y stage_length} {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set across [expr {abs($pin_x - $tap_x)}]
  set length [expr {$across + abs($pin_y - $tap_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $stage_length)))}]
  set chain {}
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $across} {
      set x [expr {$tap_x + ($pin_x > $tap_x ? $along : -$along)}]
      set y $tap_y
    } else {
      set x $pin_x
      set y [expr {$tap_y + ($pin_y > $tap_y ? 1 : -1) * ($along - $across)}]
    }
    lappend chain [add_partition_buffer $block $iterm $tap_net $master $x $y ${name}_clkchain_$stage]
  }
  return $chain
}

proc remove_partition_buffers {iterm nets} {
  $iterm disconnect
  foreach net $nets {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}

# JOIN
# The latest tap whose chain brings the pin no later than half a pad after the target is taken, and
# pads then go in until the pin is within half a pad of it. A pin that no tap brings in time takes
# the tap that brings it earliest. The buffers' nets, the pin's arrival and a report line are
# returned.
set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set stage_length [expr {100 * $dbu}]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_delay 27
proc join_partition {block iterm taps target} {
  global chain_master stage_length pad_master pad_delay
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set chain {}
  set best {}
  foreach tap $taps {
    lassign $tap arrival net x y
    if {$arrival > $target} {
      continue
    }
    set chain [add_partition_chain $block $iterm $net $chain_master $x $y $stage_length]
    set pin_arrival [pin_arrival $name]
    if {$pin_arrival <= $target + 0.5 * $pad_delay} {
      set best {}
      break
    }
    if {![llength $best] || $pin_arrival < [lindex $best 0]} {
      set best [list $pin_arrival $tap]
    }
    remove_partition_buffers $iterm $chain
  }
  if {[llength $best]} {
    lassign [lindex $best 1] arrival net x y
    set chain [add_partition_chain $block $iterm $net $chain_master $x $y $stage_length]
    set pin_arrival [pin_arrival $name]
  }
  if {![llength $chain]} {
    error "no net of the clock tree arrives by [format %.1f $target] ps to feed $name/clk"
  }
  set pads 0
  while {$target - $pin_arrival > 0.5 * $pad_delay && $pads < 20} {
    lappend chain [add_partition_buffer $block $iterm NULL $pad_master $pin_x $pin_y ${name}_clkpad_$pads]
    incr pads
    set pin_arrival [pin_arrival $name]
  }
  set line [format "%s/clk from %s (%.1f ps) through %d chain buffers and %d pads: %.1f ps at slow against %.1f ps" \
    $name [$net getName] $arrival [expr {[llength $chain] - $pads}] $pads $pin_arrival $target]
  return [list $chain $pin_arrival $line]
}

proc join_partitions {block pins target} {
  set taps [clock_taps $block]
  set joined {}
  foreach iterm $pins {
    lappend joined $iterm {*}[join_partition $block $iterm $taps $target]
  }
  return $joined
}

set pin_target [partition_pin_target $blocks $partition_latency]
set joined [join_partitions $block $partition_pins $pin_target]

# ROOT DELAY
# The clk port stands on the west edge, and the east partitions lie about 300 um of chain from the
# earliest tap, which is more than their view leaves them. The top's own tree is then delayed at its
# root by tree buffers beside the port until the latest partition can meet its registers, and every
# partition is joined again.
set shortfall 0.0
foreach {iterm chain pin_arrival line} $joined {
  set shortfall [expr {max($shortfall, $pin_arrival - $pin_target)}]
}
set root_pads 0
set root_lines {}
if {$shortfall > 0.5 * $pad_delay} {
  foreach {iterm chain pin_arrival line} $joined {
    remove_partition_buffers $iterm $chain
  }
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set first_target $pin_target
  while {$pin_target - $first_target < $shortfall - 0.5 * $pad_delay && $root_pads < 10} {
    set loads [[$port getNet] getITerms]
    set buffer [odb::dbInst_create $block $chain_master clkroot_$root_pads]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkroot_$root_pads]
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $net
    incr root_pads
    set pin_target [partition_pin_target $blocks $partition_latency]
  }
  set root_lines [list [format "root delay: %d tree buffers at the clk port, partition target from %.1f to %.1f ps, shortfall %.1f ps" \
    $root_pads $first_target $pin_target $shortfall]]
  set joined [join_partitions $block $partition_pins $pin_target]
}
set partition_lines $root_lines
foreach {iterm chain pin_arrival line} $joined {
  lappend partition_lines $line
}
puts [join $partition_lines \n]
