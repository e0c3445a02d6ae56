# CLOCK LEAVES
# A leaf is a cell whose output clocks registers directly, a tree buffer or a clock gate. Each gate on
# the clk tree keeps the leaves of its own branch.
set clock_leaves [dict create]
set gates [dict create]
set nets [list [list [[$block findBTerm clk] getNet] {}]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net gate
  set nets [lrange $nets 1 end]
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      if {[[$load getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        dict set gates [$inst getName] {}
        lappend nets [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      }
    } elseif {[$master isSequential]} {
      lappend sinks [string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]
    } elseif {![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $gate]
        }
      }
    }
  }
  if {[llength $sinks]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [[$driver getInst] getName]
    dict set clock_leaves $leaf [list $gate $sinks]
    if {$gate ne ""} {
      dict lappend gates $gate $leaf
    }
  }
}

# Mean late clock arrival at a leaf's registers, at the slow corner.
proc leaf_arrival {sinks} {
  set sum 0.0
  foreach pin $sinks {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# A pad goes in front of the gate's clock pin, beside it.
proc add_pad {block name cell} {
  set iterm [[$block findInst $name] findITerm CLK]
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] \
    -load_pins [list [string map {\\ {}} $name]/CLK] -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name clkpad -net_name clkpad_net
  [$iterm getNet] setSigType CLOCK
}

proc leaf_arrivals {leaves} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {leaf entry} $leaves {
    dict set arrivals $leaf [leaf_arrival [lindex $entry 1]]
  }
  return $arrivals
}

# TARGET
set arrivals [leaf_arrivals $clock_leaves]
set ungated {}
dict for {leaf entry} $clock_leaves {
  if {[lindex $entry 0] eq ""} {
    lappend ungated [dict get $arrivals $leaf]
  }
}
set ungated [lsort -real $ungated]
set target [lindex $ungated [expr {int($balance_percentile * ([llength $ungated] - 1))}]]
puts [format "clock balance: %d leaves, %d gates, ungated leaves %.1f to %.1f ps, target %.1f ps" \
  [dict size $clock_leaves] [dict size $gates] [lindex $ungated 0] [lindex $ungated end] $target]

# GATE PADS
# Each gate is delayed until its latest leaf comes within half a pad of the target, so that its enable
# gains what its registers lose.
set pads 0
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {gate gate_leaves} $gates {
    if {![llength $gate_leaves]} {
      continue
    }
    set latest 0.0
    foreach leaf $gate_leaves {
      set latest [expr {max($latest, [dict get $arrivals $leaf])}]
    }
    if {$target - $latest > 0.5 * $pad_delay} {
      add_pad $block $gate $pad_cell
      incr added
    }
  }
  if {!$added} {
    break
  }
  incr pads $added
  set arrivals [leaf_arrivals $clock_leaves]
}

set means [lsort -real [dict values $arrivals]]
set balance_line [format "clock balance: %d pads ahead of gates, leaves now %.1f to %.1f ps" $pads \
  [lindex $means 0] [lindex $means end]]
puts $balance_line

# Late clock arrivals at the slow corner over every register of the leaves, for the stage report.
proc register_clock_spread {leaves} {
  set arrivals {}
  dict for {leaf entry} $leaves {
    foreach pin [lindex $entry 1] {
      lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set low [lindex $arrivals [expr {int(0.05 * ($count - 1))}]]
  set high [lindex $arrivals [expr {int(0.95 * ($count - 1))}]]
  return [format "register clocks at slow: %.1f to %.1f ps (%.1f), 5th to 95th percentile %.1f to %.1f ps (%.1f)" \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $low $high \
    [expr {$high - $low}]]
}
