# PARTITION LATENCY
# A partition's own tree stands in its slow view as the clock pin's shortest and longest clock tree
# paths. Its registers are taken midway between the two.
set partition [lindex $blocks 0]
set view_file build/$partition/${partition}_slow.lib
set view [open $view_file]
set view_text [read $view]
close $view
foreach side {min max} {
  set pattern [string map [list SIDE $side] {pin\("clk"\).*?SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $view_text -> view_latency($side)]} {
    error "$view_file gives no ${side}_clock_tree_path at the clk pin"
  }
}
set partition_latency [expr {($view_latency(min) + $view_latency(max)) / 2.0}]

# TARGET
# Each partition's registers are to meet the mean late arrival at slow of the top's own registers,
# the SRAMs and the partitions apart.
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
set register_mean [top_register_mean $blocks]
set pin_target [expr {$register_mean - $partition_latency}]

# Late arrivals at slow of each partition's pin and of its registers, for the stage report.
proc partition_clock_line {blocks pins latency} {
  set parts {}
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    lappend parts [format "%s %.1f (%.1f)" $name [expr {$arrival + $latency}] $arrival]
  }
  return [format "partition registers at slow with the view's %.1f ps (pins): %s, against the top registers' %.1f ps" \
    $latency [join $parts ", "] [top_register_mean $blocks]]
}

# TAPS
# Every net of the register tree ahead of the clock gates can feed a partition. The nets early enough
# lie 65 um and more from the pins, so a chain of tree buffers, one every 100 um, runs from beside the
# net's driver to the pin and takes the partition's wire off the tree, and pads beside the pin make up
# the rest of the delay.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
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
      set arrival [get_property [get_pins [string map {\\ {}} [$inst getName]]/Y] arrival_max_rise]
      lappend taps [list $arrival [$output getNet] [$output getAvgXY]]
    }
  }
}
set taps [lsort -real -decreasing -index 0 $taps]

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

proc remove_partition_chain {iterm chain} {
  $iterm disconnect
  foreach net $chain {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}

# JOIN
# The latest tree net whose chain brings the pin no later than half a pad after the target is taken,
# and pads then go in until the pin is within half a pad of it.
set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set stage_length [expr {100 * $dbu}]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_delay 27
set partition_lines {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set chain {}
  set best {}
  foreach tap $taps {
    lassign $tap arrival net location
    lassign $location found x y
    if {$arrival > $pin_target} {
      continue
    }
    set chain [add_partition_chain $block $iterm $net $chain_master $x $y $stage_length]
    set pin_arrival [pin_arrival $name]
    if {$pin_arrival <= $pin_target + 0.5 * $pad_delay} {
      set best {}
      break
    }
    if {![llength $best] || $pin_arrival < [lindex $best 0]} {
      set best [list $pin_arrival $tap]
    }
    remove_partition_chain $iterm $chain
  }
  if {[llength $best]} {
    lassign [lindex $best 1] arrival net location
    lassign $location found x y
    set chain [add_partition_chain $block $iterm $net $chain_master $x $y $stage_length]
    set pin_arrival [pin_arrival $name]
  }
  if {![llength $chain]} {
    error "no net of the clock tree arrives by [format %.1f $pin_target] ps to feed $name/clk"
  }
  set pads 0
  while {$pin_target - $pin_arrival > 0.5 * $pad_delay && $pads < 20} {
    add_partition_buffer $block $iterm NULL $pad_master $pin_x $pin_y ${name}_clkpad_$pads
    incr pads
    set pin_arrival [pin_arrival $name]
  }
  lappend partition_lines [format "%s/clk from %s (%.1f ps) through %d chain buffers and %d pads: %.1f ps at slow, %.1f ps with the view against the registers' %.1f ps" \
    $name [$net getName] $arrival [llength $chain] $pads $pin_arrival [expr {$pin_arrival + $partition_latency}] $register_mean]
}
puts [join $partition_lines \n]
