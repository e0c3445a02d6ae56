source $::env(FLOW_DIR)/platform.tcl
set ::clock_tree_built 1
load_checkpoint 6_route

set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE)]

# GLOBAL ROUTE SETTINGS
source $::env(FLOW_DIR)/global_route.tcl

# Extraction rewrites every wire in the database and drops the router's patches, thousands of them, which
# detailed routing would then have to make again. Each wire is copied aside before extraction and put
# back after it, so that only the SPEF comes out of it.
proc read_extracted_parasitics {spef} {
  global block corners
  set routed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
      lappend routed $net
    }
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach net $routed {
    odb::dbWire_destroy [$net getWire]
    set copy [$net getGlobalWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Sign-off reads clock pin slew at the typical corner.
set clock_slew_limit 60
set clock_scenes [list [sta::find_scene typical]]
proc clock_pin_slew {pin} {
  global clock_scenes
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $clock_scenes max 0 3])}]
    }
  }
  return $worst
}

proc worst_clock_pin_slew {} {
  set worst 0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [clock_pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc peak_memory_gb {} {
  set channel [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+)} [read $channel] line kilobytes
  close $channel
  return [format %.1f [expr {$kilobytes / 1048576.0}]]
}

proc summary {} {
  lassign [worst_clock_pin_slew] clock_slew clock_pin
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  format "setup %.1f ps (TNS %.1f ns), hold %.1f ps, %d slew violations, clock pin slew %.1f ps at %s" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::max_slew_violation_count] $clock_slew $clock_pin
}

# Master, location and orientation, to tell the cells that repair and legalization changed.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# EXTRACTED START
define_process_corner -ext_model_index 0 X
set spef $level_dir/6_eco.spef
read_extracted_parasitics $spef
set lines [list "routed: [summary]"]
puts [lindex $lines 0]

set fillers [masters_matching {^FILLER(xp5)?_ASAP7_75t_}]

# ROUNDS
# A second round runs only if the first leaves a miss after extraction. ECO_ROUNDS caps them, since a
# round's detailed routing goes over the whole die, about two hours a round at the top (T27E).
set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  set start [clock seconds]
  remove_fillers

  # Repair changes a few hundred nets. Those get placement estimates, and every other net keeps its
  # extracted parasitics, which estimate_parasitics would overwrite.
  est::set_parasitics_src placement

  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }

  # REPAIR
  repair_design

  # The clock tree takes no part in repair_design. A tree buffer whose pins miss the clock slew limit is
  # sized up within its own threshold voltage, and that is done ahead of timing repair so that repair
  # sees the final clock arrivals.
  set clock_drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_pin_slew $pin] > $clock_slew_limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $clock_drivers] {
    set inst [get_cells $name]
    set cell [get_lib_cells -of_objects $inst]
    regexp {^([A-Z]+)x[0-9]+[a-z]*(_.*)$} [get_name $cell] match family suffix
    set larger {}
    foreach candidate [lsort -unique [lmap lib_cell [get_lib_cells ${family}x*$suffix] {get_name $lib_cell}]] {
      set area [get_property [lindex [get_lib_cells $candidate] 0] area]
      if {[regexp "^${family}x\\d+\[a-z\]*$suffix\$" $candidate] && $area > [get_property $cell area]} {
        lappend larger [list $area $candidate]
      }
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
      -filter "direction == input"]
    set worst [tcl::mathfunc::max {*}[lmap load $loads {clock_pin_slew $load}]]
    foreach candidate [lsort -real -index 0 $larger] {
      replace_cell $inst [lindex $candidate 1]
      set worst [tcl::mathfunc::max {*}[lmap load $loads {clock_pin_slew $load}]]
      if {$worst <= $clock_slew_limit} {
        break
      }
    }
    lappend lines [format "round %d: clock buffer %s sized from %s to %s, pin slew %.1f ps" $round $name \
      [get_name $cell] [get_name [get_lib_cells -of_objects $inst]] $worst]
  }

  # Buffers stay in. Repair sees a changed net by its placement estimate, which can run straight over
  # a partition where the route has to go round it, so a removed buffer can leave a long net that
  # repair never saw.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 1000 -skip_last_gasp -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose

  # LEGALIZATION
  # Only new and resized cells may move. Every other cell is locked while they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  # A net loses its wires if its pins changed or a cell on it was resized, added or moved.
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set name [$net getName]
    set touched [expr {[$net getWire] eq "NULL" || ![dict exists $pins $name] ||
                       [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$touched || ![dict exists $cells [$inst getName]] ||
          [dict get $cells [$inst getName]] ne [cell_state $inst]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  lappend lines "round $round: $changed nets routed again"

  # ROUTING
  # Global routing then routes the nets without wires alone (1,467 nets in 27 s in T27E2), and the
  # detailed router starts from the wires that are left. Incremental global routing from the detailed
  # wires gave 834 of the 2,007 changed nets no guides (run P21E2), among them nets between two new
  # hold buffers. Routing every net again from a new global route (T27E) left setup at -478.0 ps
  # against -235.3 ps before it, since the new routes were not the ones that repair had seen.
  route_globally $level_dir/6_eco_congestion.rpt "round $round global route"

  # The router can stop on a pin without an access point on a net that the ECO left alone (DRT-1231,
  # seen in the third iteration of P21E and of T27E2). Those nets lose their wires too, are routed
  # globally, and detailed routing starts again once.
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $level_dir/6_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set stuck [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || ![llength $stuck]} {
      error $message
    }
    foreach {match pin} $stuck {
      set net [[$block findITerm $pin] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -allow_congestion -verbose
    lappend lines "round $round: [expr {[llength $stuck] / 2}] pins without access points, routed again"
    detailed_route -output_drc $level_dir/6_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
  set violations [drt::detailed_route_num_drvs]

  # FILL AND CHECKS
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_routed
  save_checkpoint 6_eco

  # JUDGEMENT
  read_extracted_parasitics $spef
  set result [summary]
  lappend lines [format "round %d: %s, router violations %d, %d s, peak memory %s GB" $round $result $violations \
    [expr {[clock seconds] - $start}] [peak_memory_gb]]
  puts [lindex $lines end]
  lassign [worst_clock_pin_slew] clock_slew
  if {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0 && [sta::worst_slack_scene [sta::find_scene fast] min] >= 0 &&
      [sta::max_slew_violation_count] == 0 && $clock_slew <= $clock_slew_limit} {
    break
  }
}

# REPORTS
write_stage_report 6_eco $lines
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 -scenes slow > $level_dir/6_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 -scenes fast >> $level_dir/6_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/6_eco_electrical.rpt
