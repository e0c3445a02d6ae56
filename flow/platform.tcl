set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set blocks $::env(BLOCKS)
set_thread_count $::env(THREADS)

# TECHNOLOGY, CELLS AND MACROS
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach block $blocks {
  read_lef build/$block/$block.lef
}

# TIMING LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message PPL 70
# One corner a session, slow unless the stage names another. The stages from the clock tree on load
# the slow and the fast corner together (CORNERS), so that hold is repaired at the fast one.
set corner_libs [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  # The FF libraries add a non-unate arc to the XOR, XNOR and half-adder cells that the SS ones lack,
  # and the SRAMs' one typical view is read once for both corners.
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach name $corners {
    foreach lib $::env([dict get $corner_libs $name]) {
      read_liberty -corner $name $lib
    }
    foreach block $blocks {
      read_liberty -corner $name build/$block/${block}_$name.lib
    }
  }
} else {
  set corner slow
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  set corners [list $corner]
  foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
  }
  foreach block $blocks {
    read_liberty build/$block/${block}_$corner.lib
  }
}

# Reads the level's functional constraints and fails on any warning, such as a name that matches nothing.
# scan_en and scan_mode are then freed, so that the flow also times and repairs the shift paths, and
# the flow's own constraints for that are added.
proc read_constraints {} {
  global level
  foreach name {func flow} {
    utl::teeStringBegin
    read_sdc constraints/$level/$name.sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
      error "constraints/$level/$name.sdc: $line"
    }
    if {$name eq "func"} {
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
  }
}

# Parasitic estimates and constraints need a linked design.
proc setup_timing {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_constraints
}

proc load_netlist {} {
  global level level_dir
  read_verilog $level_dir/1_synth.v
  link_design $level
  setup_timing
}

proc load_checkpoint {name} {
  global level_dir
  read_db $level_dir/$name.odb
  setup_timing
}

proc save_checkpoint {name} {
  global level_dir
  write_db $level_dir/$name.odb
}

# Cells, utilization and slack of a stage, in LEVEL_DIR/NAME.rpt and the log, with the stage's own
# lines after them. Fill and decap cells count neither as cells nor in the utilization. A session with
# one corner reports its setup alone, as placement does with ideal clocks.
proc write_stage_report {name {lines {}}} {
  global level_dir corners
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set taps 0
  set flops 0
  set slvt 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getArea]}]
      continue
    }
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getArea]}]
    if {[string match TAPCELL* $master_name]} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_SL $master_name]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
  set core_area [[$block getCoreArea] area]
  set text [list \
    [format "cells %d (taps %d apart), sequential %d, SLVT %d (%.1f%%)" $cells $taps $flops $slvt \
      [expr {100.0 * $slvt / $cells}]] \
    [format "utilization %.1f%% (cells with taps %.0f um2, macros %.0f um2, core %.0f um2)" \
      [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / double($dbu * $dbu)}] \
      [expr {$macro_area / double($dbu * $dbu)}] [expr {$core_area / double($dbu * $dbu)}]]]
  if {[llength $corners] == 1} {
    lappend text [format "setup at %s with ideal clocks: WNS %.1f ps, TNS %.1f ps" [lindex $corners 0] \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  } else {
    foreach {check side corner} {setup max slow hold min fast} {
      if {$corner in $corners} {
        set scene [sta::find_scene $corner]
        lappend text [format "%s at %s: WNS %.1f ps, TNS %.1f ps" $check $corner \
          [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      }
    }
  }
  set file [open $level_dir/$name.rpt w]
  puts $file [join [concat $text $lines] \n]
  close $file
  puts [join [concat $text $lines] \n]
}

# Names of the library cells that match a regular expression.
proc masters_matching {expression} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $expression [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Fails on any signal net with two or more pins and no wires.
proc check_routed {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wires, such as [lindex $unrouted 0]"
  }
}

# Stops the stage on any endpoint that no constraint reaches.
proc check_constrained {stage} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints
  set unconstrained [string trim [utl::redirectStringEnd]]
  if {$unconstrained ne ""} {
    puts $unconstrained
    error "unconstrained endpoints $stage"
  }
}
