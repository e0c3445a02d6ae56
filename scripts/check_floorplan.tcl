source [file join [file dirname [info script]] results.tcl]

# LEVEL AND DATABASE
set level [setting LEVEL]
set database build/$level/4_place.odb
if {[setting DATABASE] ne ""} {
  set database [setting DATABASE]
}
set block [read_level database $level $database]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc micron {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_text {box} {
  return "([micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]])"
}

# Finds an instance by name and records a failure when it is missing.
proc instance {item name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    report $item 0 "$name is missing"
  }
  return $inst
}

# Side of the instance's centre on which its signal pins lie, from their mean x.
proc pin_side {inst} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  set box [$inst getBBox]
  return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

# Two boxes abut when they share a stretch of one edge.
proc abut {a b} {
  set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {($x_overlap > 0 && ([$a yMax] == [$b yMin] || [$b yMax] == [$a yMin])) ||
                ($y_overlap > 0 && ([$a xMax] == [$b xMin] || [$b xMax] == [$a xMin]))}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
# Fill and decap are left out, as in the stage reports. Once they are placed they cover every free
# site, and the sum would read close to 100% whatever the logic.
if {$level eq "dfu_partition"} {
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getArea]}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getArea]}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / [$core area]}]
  report utilization [expr {$utilization >= 56.0}] [format "%.2f%% (cells with taps %.0f um2, macros %.0f um2, core %.0f um2), target at least 56%%" \
    $utilization [expr {$cell_area / double($dbu * $dbu)}] [expr {$macro_area / double($dbu * $dbu)}] \
    [expr {[$core area] / double($dbu * $dbu)}]]
}

# SLVT SHARE
# Logic cells are those with a signal pin, so taps, fill and decap are left out.
set logic_masters {}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $logic_masters $name]} {
    dict set logic_masters $name [expr {"SIGNAL" in [lmap mterm [$master getMTerms] {$mterm getSigType}]}]
  }
  if {[dict get $logic_masters $name]} {
    incr logic_cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
}
if {$logic_cells} {
  set share [expr {100.0 * $slvt_cells / $logic_cells}]
  report slvt_share [expr {$share <= 28.0}] [format "%d of %d logic cells in SLVT (%.2f%%), target at most 28%%" \
    $slvt_cells $logic_cells $share]
} else {
  report slvt_share 0 "no logic cell in $database"
}

# MACRO PLACEMENT
if {$level eq "dfu_partition"} {
  set data_lo [instance macro_data_lo u_data_lo/u_macro]
  if {$data_lo ne "NULL"} {
    set box [$data_lo getBBox]
    set gap [expr {[$box xMin] - [$core xMin]}]
    report macro_data_lo [expr {[$data_lo getOrient] eq "MY" && $gap == 0 && [pin_side $data_lo] eq "east"}] \
      "u_data_lo/u_macro [$data_lo getOrient] at [box_text $box], [micron $gap] um from the west core edge, pins face [pin_side $data_lo] (want MY, 0 um, east)"
  }

  set data_hi [instance macro_data_hi u_data_hi/u_macro]
  if {$data_hi ne "NULL"} {
    set box [$data_hi getBBox]
    set gap [expr {[$core xMax] - [$box xMax]}]
    report macro_data_hi [expr {[$data_hi getOrient] eq "R0" && $gap == 0 && [pin_side $data_hi] eq "west"}] \
      "u_data_hi/u_macro [$data_hi getOrient] at [box_text $box], [micron $gap] um from the east core edge, pins face [pin_side $data_hi] (want R0, 0 um, west)"
  }

  set tag [instance macro_tag u_tag/u_macro]
  if {$tag ne "NULL" && $data_lo ne "NULL"} {
    report macro_tag [abut [$tag getBBox] [$data_lo getBBox]] \
      "u_tag/u_macro [$tag getOrient] at [box_text [$tag getBBox]], beside u_data_lo/u_macro at [box_text [$data_lo getBBox]]"
  }
}

if {$level eq "chitwan_dfu"} {
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  foreach bank {0 1} side {west east} facing {east west} {
    set line [instance bank$bank u_tagbank$bank/u_line/u_macro]
    set directory [instance bank$bank u_tagbank$bank/u_dir/u_macro]
    if {$line eq "NULL" || $directory eq "NULL"} {
      continue
    }
    set line_box [$line getBBox]
    set ok [expr {$side eq "west" ? [$line_box xMax] <= $centre : [$line_box xMin] >= $centre}]
    set ok [expr {$ok && [abut $line_box [$directory getBBox]]}]
    set ok [expr {$ok && [pin_side $line] eq $facing && [pin_side $directory] eq $facing}]
    report bank$bank $ok "line macro at [box_text $line_box] $side of the centre x [micron $centre]\
      (pins face [pin_side $line]), directory at [box_text [$directory getBBox]] (pins face [pin_side $directory]),\
      want both facing $facing and abutting"
  }

  set parts {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    lappend parts [instance partition_array $name]
  }
  if {"NULL" ni $parts} {
    lassign $parts part0 part1 part2 part3
    set orients [lmap part $parts {$part getOrient}]
    lassign [lmap part $parts {$part getBBox}] box0 box1 box2 box3
    set ok [expr {$orients eq {MX MX R0 R0}}]
    set ok [expr {$ok && [$box0 yMin] == [$box1 yMin] && [$box2 yMin] == [$box3 yMin]}]
    set ok [expr {$ok && [$box0 xMin] == [$box2 xMin] && [$box1 xMin] == [$box3 xMin]}]
    set ok [expr {$ok && [$box0 yMin] >= [$box2 yMax] && [$box1 xMin] >= [$box0 xMax]}]
    report partition_array $ok "orientations $orients (want MX MX R0 R0), u_part0 [box_text $box0] u_part1 [box_text $box1]\
      u_part2 [box_text $box2] u_part3 [box_text $box3]"
  }
}

# KEEP-OUTS
# The flow keeps cells off the macros by cutting the rows around them with the halo given to tapcell,
# so a keep-out is present when no row reaches into it. A halo set on an instance stands for itself.
set floorplan_script flow/$level/floorplan.tcl
set halo_x ""
set halo_y ""
if {[file readable $floorplan_script]} {
  set text [string map [list "\\\n" " "] [read [open $floorplan_script]]]
  regexp -line {^\s*tapcell\s.*-halo_width_x\s+([\d.]+)} $text -> halo_x
  regexp -line {^\s*tapcell\s.*-halo_width_y\s+([\d.]+)} $text -> halo_y
}
set missing {}
set intruders {}
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                       [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } elseif {$halo_x ne "" && $halo_y ne ""} {
    set dx [expr {round($halo_x * $dbu)}]
    set dy [expr {round($halo_y * $dbu)}]
    set keep_out [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax] &&
          [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
        lappend missing "[$inst getName] (row [$row getName])"
        break
      }
    }
  } else {
    lappend missing "[$inst getName] (no halo in the database or in $floorplan_script)"
    set keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend keep_outs $keep_out
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {![llength $macros]} {
  report keep_out 0 "no macro in the database"
} elseif {[llength $missing] || [llength $intruders]} {
  set problems {}
  if {[llength $missing]} {
    lappend problems "keep-out missing around [some $missing]"
  }
  if {[llength $intruders]} {
    lappend problems "[llength $intruders] cells inside a keep-out: [some $intruders]"
  }
  report keep_out 0 [join $problems "; "]
} else {
  report keep_out 1 "[llength $macros] macros keep ${halo_x} um in x and ${halo_y} um in y free of rows and cells"
}

# CHANNELS
# The spine between the partition rows holds the top's own cells and is no channel. The channels are
# those along the die edges, between the partition columns, and between each tag bank and the
# partitions above and below it.
if {$level eq "chitwan_dfu" && "NULL" ni $parts} {
  set channels [list \
    "west edge to u_part0" [expr {[$box0 xMin] - [$die xMin]}] \
    "west edge to u_part2" [expr {[$box2 xMin] - [$die xMin]}] \
    "east edge to u_part1" [expr {[$die xMax] - [$box1 xMax]}] \
    "east edge to u_part3" [expr {[$die xMax] - [$box3 xMax]}] \
    "north edge to u_part0" [expr {[$die yMax] - [$box0 yMax]}] \
    "north edge to u_part1" [expr {[$die yMax] - [$box1 yMax]}] \
    "south edge to u_part2" [expr {[$box2 yMin] - [$die yMin]}] \
    "south edge to u_part3" [expr {[$box3 yMin] - [$die yMin]}] \
    "u_part0 to u_part1" [expr {[$box1 xMin] - [$box0 xMax]}] \
    "u_part2 to u_part3" [expr {[$box3 xMin] - [$box2 xMax]}]]
  foreach bank {0 1} {
    set members [lmap name "u_tagbank$bank/u_line/u_macro u_tagbank$bank/u_dir/u_macro" {$block findInst $name}]
    if {"NULL" in $members} {
      lappend channels "tag bank $bank (missing)" Inf
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
    foreach part $parts {
      set box [$part getBBox]
      if {[$box xMax] <= $x0 || $x1 <= [$box xMin]} {
        continue
      }
      if {[$box yMax] <= $y0} {
        lappend channels "[$part getName] to tag bank $bank" [expr {$y0 - [$box yMax]}]
      } elseif {[$box yMin] >= $y1} {
        lappend channels "tag bank $bank to [$part getName]" [expr {[$box yMin] - $y1}]
      } else {
        lappend channels "tag bank $bank overlaps [$part getName]" -1
      }
    }
  }
  set wide {}
  set widest 0
  foreach {name width} $channels {
    if {$width eq "Inf" || $width < 0 || $width > 8 * $dbu} {
      lappend wide "$name [expr {$width eq "Inf" ? "unknown" : [micron $width]}] um"
    } else {
      set widest [expr {max($widest, $width)}]
    }
  }
  report channels [expr {![llength $wide]}] "[expr {[llength $channels] / 2}] channels, widest within limit\
    [micron $widest] um, target at most 8 um[expr {[llength $wide] ? "; outside it: [some $wide]" : ""}]"
}

# PIN SIDES
proc wanted_side {name} {
  global level
  if {$level eq "dfu_partition"} {
    return [expr {[regexp {^core_(req|rsp)_} $name] ? "south" : "north"}]
  }
  if {[regexp {^core[01]_} $name]} {
    return north
  }
  if {[regexp {^core[23]_} $name]} {
    return south
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    return [expr {$chain < 16 ? "north" : $chain < 32 ? "south" : "west"}]
  }
  if {[regexp {^axi_} $name]} {
    return east
  }
  if {[regexp {^(cmd_.*|tck|tms|tdi|tdo|trst_n|clk|rst_n|scan_en|scan_mode)$} $name]} {
    return west
  }
  return ""
}

# The die edge that a port's pins touch, or none.
proc port_side {bterm} {
  global die
  if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return none
  }
  set box [$bterm getBBox]
  set gaps [list north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
                 west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  lassign [lsort -integer -stride 2 -index 1 $gaps] side gap
  return [expr {$gap == 0 ? $side : "none"}]
}

set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set wanted [wanted_side $name]
  set side [port_side $bterm]
  if {$wanted eq ""} {
    lappend misplaced "$name (no side given)"
  } elseif {$side ne $wanted} {
    lappend misplaced "$name on $side (want $wanted)"
  }
}
report pin_sides [expr {$ports > 0 && ![llength $misplaced]}] \
  "$ports ports, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"

# ROUTING LAYERS
set top_layer [dict get {dfu_partition M5 chitwan_dfu M7} $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report signal_pin_layers [expr {![llength $high]}] \
  "[llength $high] signal pins above $top_layer[expr {[llength $high] ? ": [some $high]" : ""}]"

if {$level eq "dfu_partition"} {
  set supply_layers {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
    lappend supply_layers $net [dict keys $layers]
  }
  report supply_pin_layers [expr {$supply_layers eq {VDD M6 VSS M6}}] "supply pins on $supply_layers (want M6 alone)"
}

# The flow names its signal layers in set_routing_layers. A value from a variable is taken from the
# same script, the environment or a Makefile assignment.
set settings {}
set flow_files [lsort [concat [glob -nocomplain flow/*.tcl] [glob -nocomplain flow/$level/*.tcl]]]
set makefile ""
if {[file readable Makefile]} {
  set makefile [read [open Makefile]]
}
foreach file $flow_files {
  set text [string map [list "\\\n" " "] [read [open $file]]]
  foreach {-> value} [regexp -all -inline -line {^\s*set_routing_layers\s.*-signal\s+(\S+)} $text] {
    while {[regexp {\$::env\((\w+)\)} $value match variable]} {
      if {[info exists ::env($variable)]} {
        set replacement $::env($variable)
      } elseif {![regexp -line "^\\s*(?:export\\s+)?$variable\\s*\[:?\]?=\\s*(\\S+)\\s*$" $makefile -> replacement]} {
        break
      }
      set value [string map [list $match $replacement] $value]
    }
    while {[regexp {\$\{?(\w+)\}?} $value match variable] &&
           [regexp -line "^\\s*set\\s+$variable\\s+\\\"?(\[^\\s\"$\]+)" $text -> replacement]} {
      set value [string map [list $match $replacement] $value]
    }
    lappend settings "$file: $value"
  }
}
set wrong {}
foreach setting $settings {
  if {![regexp {\-(M\d+)$} $setting -> layer] || $layer ne $top_layer} {
    lappend wrong $setting
  }
}
if {![llength $settings]} {
  report flow_signal_layers 0 "no set_routing_layers -signal in the [llength $flow_files] scripts of flow/ for $level, so the flow gives no top signal layer (want $top_layer)"
} else {
  report flow_signal_layers [expr {![llength $wrong]}] "settings [join $settings {; }] (want top signal layer $top_layer)"
}

# SCAN
set scan_master_pattern SDFH*
set expected_chains [dict get {dfu_partition 8 chitwan_dfu 4} $level]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan inputs, block pins and scan_out ports that a net reaches through buffers.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend sinks [list block [$inst getName]]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match $::scan_master_pattern [[$inst getMaster] getName]]} {
        lappend sinks [list flop $inst]
      }
    }
  }
  return $sinks
}

set stitched 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_master_pattern [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}

# Chains of this level start at scan_in ports that reach a scan flop; the others feed a block's chain.
set chains {}
set broken {}
set on_chain {}
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
foreach name $scan_ins {
  regexp {\[(\d+)\]} $name -> chain
  set net [[$block findBTerm $name] getNet]
  set flops {}
  set end ""
  while {$end eq ""} {
    set sinks [scan_sinks $net]
    set next [lmap sink $sinks {expr {[lindex $sink 0] eq "flop" ? [lindex $sink 1] : [continue]}}]
    set outputs [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [continue]}}]
    set blocks [lmap sink $sinks {expr {[lindex $sink 0] eq "block" ? [lindex $sink 1] : [continue]}}]
    if {![llength $flops] && [llength $blocks] && ![llength $next]} {
      set end block
    } elseif {[llength $next] == 1} {
      set flop [lindex $next 0]
      if {[dict exists $on_chain [$flop getName]]} {
        set end "[$flop getName] a second time"
      } else {
        dict set on_chain [$flop getName] $chain
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
      }
    } elseif {[llength $next] > 1} {
      set end "a fork to [llength $next] scan inputs"
    } elseif {$outputs eq [list "scan_out\[$chain\]"]} {
      set end port
    } else {
      set end "[expr {[llength $outputs] ? [join $outputs] : "no scan input or scan_out"}] after [llength $flops] flops"
    }
  }
  if {$end eq "port"} {
    dict set chains $chain $flops
  } elseif {$end ne "block"} {
    lappend broken "$name reaches $end"
  }
}

set not_stitched [expr {$stitched == 0}]
set reason "no SI pin of the $scan_flops scan flops is connected, so the chains are not stitched in $database"
if {$not_stitched} {
  foreach item {scan_chains scan_lengths scan_flops scan_chain_ends} {
    report $item 0 $reason
  }
} else {
  set lengths [lmap {chain flops} $chains {llength $flops}]
  report scan_chains [expr {[dict size $chains] == $expected_chains && ![llength $broken]}] \
    "[dict size $chains] chains of this level traced from scan_in to scan_out (want $expected_chains)[expr {[llength $broken] ? "; broken: [some $broken]" : ""}]"

  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    report scan_lengths [expr {$longest - $shortest <= 1}] "lengths $lengths, spread [expr {$longest - $shortest}] (want at most 1)"
  } else {
    report scan_lengths 0 "no chain traced"
  }

  # Port that clocks a net, through buffers, inverters and clock gates; none when it cannot be traced.
  set clock_roots {}
  proc clock_root {net} {
    global clock_roots
    if {$net eq "NULL"} {
      return none
    }
    if {[dict exists $clock_roots $net]} {
      return [dict get $clock_roots $net]
    }
    set root none
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root eq "none"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set root [clock_root [[$driver findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set root [clock_root [[$driver findITerm A] getNet]]
        }
      }
    }
    dict set clock_roots $net $root
    return $root
  }

  # Synchronizer flops have an asynchronous reset, which no ASAP7 scan flop offers.
  set unscanned {}
  set chained_tck {}
  set untraced {}
  set clk_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "clk"} {
      if {[string match u_reset_sync/* $name] || [string match */sync_stage* $name]} {
        continue
      }
      incr clk_flops
      if {![dict exists $on_chain $name]} {
        lappend unscanned "$name ([$master getName])"
      }
    } elseif {$root eq "tck"} {
      if {[dict exists $on_chain $name]} {
        lappend chained_tck $name
      }
    } else {
      lappend untraced $name
    }
  }
  set ok [expr {![llength $unscanned] && ![llength $chained_tck] && ![llength $untraced]}]
  set detail "$clk_flops clk flops outside the reset synchronizer, [llength $unscanned] of them not on a chain"
  if {[llength $unscanned]} {
    append detail ": [some $unscanned]"
  }
  if {[llength $chained_tck]} {
    append detail "; tck flops on a chain: [some $chained_tck]"
  }
  if {[llength $untraced]} {
    append detail "; clock not traced to clk or tck: [some $untraced]"
  }
  report scan_flops $ok $detail

  # The first stage of a synchronizer wrapper is its sync_stage1 flop.
  set bad_ends {}
  dict for {chain flops} $chains {
    set last [[lindex $flops end] getName]
    if {[string match */sync_stage1* $last]} {
      lappend bad_ends "scan_out\[$chain\] after $last"
    }
  }
  report scan_chain_ends [expr {[dict size $chains] > 0 && ![llength $bad_ends]}] \
    "[dict size $chains] chains checked, [llength $bad_ends] end on a synchronizer's first stage[expr {[llength $bad_ends] ? ": [some $bad_ends]" : ""}]"
}

finish
