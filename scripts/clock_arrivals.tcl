set ::clock_tree_built 1
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(DATABASE)
setup_timing
if {[llength $corners] != 1} {
  error "load one corner, not $corners"
}
set corner [lindex $corners 0]
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Arrivals are taken midway between early and late, as the port budgets take them.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc row {label values} {
  if {![llength $values]} {
    error "no arrivals for $label"
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
  set low [lindex $sorted [expr {int(0.05 * ($count - 1))}]]
  set high [lindex $sorted [expr {int(0.95 * ($count - 1))}]]
  return [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count [lindex $sorted 0] $low $mean \
    $high [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# The timer's names carry bare brackets where the database escapes them.
proc db_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

# PARTITION VIEW
source $::env(FLOW_DIR)/view_latency.tcl
set partition [lindex $blocks 0]
lassign [view_clock_latency build/$partition/${partition}_$corner.lib] view_latency(min) view_latency(max)
set view_mid [expr {($view_latency(min) + $view_latency(max)) / 2.0}]

# REGISTERS
# Flops on clk by unit, the clock gates' own pins, the SRAMs, and the partitions' pins with and without
# the view's latency.
set groups [dict create]
set partitions {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set master [[db_inst $block $name] getMaster]
  set time [arrival $pin]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    dict lappend groups "SRAM clock pins" $time
  } elseif {[$master isBlock]} {
    lappend partitions $name $time
  } else {
    dict lappend groups "top registers, all" $time
    dict lappend groups "top registers, [lindex [split $name /] 0]" $time
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
    if {[get_property $pin arrival_max_rise] ne ""} {
      dict lappend groups "clock gate pins" [arrival $pin]
    }
  }
}

# PORT REGISTERS
# Registers that the core, command and AXI4 ports reach through logic, either way. The logic is walked
# in the database.
proc registers_across {nets direction} {
  set found {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {($direction eq "in" && ![$iterm isInputSignal]) || ($direction eq "out" && ![$iterm isOutputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [$inst getName]
      } elseif {![$master isBlock]} {
        foreach next [$inst getITerms] {
          if {(($direction eq "in" && [$next isOutputSignal]) || ($direction eq "out" && [$next isInputSignal])) &&
              [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return $found
}
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(core|cmd_|axi_)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend input_nets [$bterm getNet]
    } else {
      lappend output_nets [$bterm getNet]
    }
  }
}
foreach name [lsort -unique [concat [registers_across $input_nets in] [registers_across $output_nets out]]] {
  set master [[$block findInst $name] getMaster]
  if {![string match ICG* [$master getName]] && [$master findMTerm CLK] ne "NULL"} {
    set pin [get_pins [string map {\\ {}} $name]/CLK]
    if {[get_property $pin arrival_max_rise] ne ""} {
      dict lappend groups "port registers" [arrival $pin]
    }
  }
}

# TABLE
puts [format "clock arrivals at %s, ps (view latency %.1f to %.1f, taken as %.1f)" $corner \
  $view_latency(min) $view_latency(max) $view_mid]
puts [format "%-36s %6s %8s %8s %8s %8s %8s %8s" group count min 5th mean 95th max spread]
foreach label [lsort [dict keys $groups]] {
  puts [row $label [dict get $groups $label]]
}
set pins {}
set flops {}
foreach {name time} $partitions {
  lappend pins $time
  lappend flops [expr {$time + $view_mid}]
  puts [format "%-36s %8.1f pin, %8.1f with the view, slew %.1f" "partition $name" $time [expr {$time + $view_mid}] \
    [get_property [get_pins $name/clk] slew_max_rise]]
}
puts [row "partition clock pins" $pins]
puts [row "partition registers (pin and view)" $flops]
puts [format "top registers' mean %.1f ps" [mean_clock_arrival clk]]
