source [file join [file dirname [info script]] results.tcl]

# INPUTS
set mode [setting MODE]
set corner [setting CORNER]
set label $mode/$corner
set libraries [input_files liberty LIBERTY]
set partition_netlist [input_files netlist PARTITION_NETLIST]
set top_netlist [input_files netlist TOP_NETLIST]
set sdc [input_files sdc SDC]
set dry_run [expr {[setting TOP_SPEF] eq "" && [setting PARTITION_SPEF] eq ""}]
if {!$dry_run} {
  set top_spef [input_files parasitics/$label TOP_SPEF]
  set partition_spef [input_files parasitics/$label PARTITION_SPEF]
}
if {$mode eq "" || $corner eq ""} {
  report session 0 "MODE '$mode' and CORNER '$corner' must both be given"
}
if {$failed} {
  finish
}

# LIBRARIES AND NETLISTS
foreach library $libraries {
  read_liberty $library
}
read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design chitwan_dfu} message]} {
  report link 0 "chitwan_dfu does not link: $message"
  finish
}
set copies {u_part0 u_part1 u_part2 u_part3}
set wrong {}
foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "dfu_partition"} {
    lappend wrong $copy
  }
}
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"]
set unbound [lmap cell $leaves {expr {[get_property $cell liberty_cell] eq "" ? [get_full_name $cell] : [continue]}}]
set detail "[llength $leaves] leaf cells under chitwan_dfu"
if {[llength $wrong]} {
  append detail ", not dfu_partition netlists: [some $wrong]"
}
if {[llength $unbound]} {
  append detail ", without a Liberty cell: [some $unbound]"
}
report link [expr {![llength $wrong] && ![llength $unbound]}] $detail

# PARASITICS
# A partition net that the SPEF names but the copy lacks, or the reverse, leaves a driver unannotated.
if {$dry_run} {
  report parasitics/$label 0 "no SPEF given, so this is a dry run with ideal clocks and no wires, not a pass"
} else {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {[regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> \
         unannotated names partial]} {
    # A driver whose pin is on no net, such as a tree's dummy load (clkload*), needs no parasitics.
    set loaded {}
    set dangling 0
    foreach line [split [string trim $names] "\n"] {
      set name [string trim $line]
      set pins [get_pins -quiet $name]
      if {[llength $pins] && [get_nets -quiet -of_objects $pins] in {{} NULL}} {
        incr dangling
      } else {
        lappend loaded $name
      }
    }
    set detail "$top_spef at the top and $partition_spef in each copy: [llength $loaded] drivers on nets unannotated"
    append detail ", $partial partly, $dangling more on no net"
    if {[llength $loaded]} {
      append detail ", such as [some $loaded]"
    }
    report parasitics/$label [expr {[llength $loaded] == 0 && $partial == 0}] $detail
  } else {
    report parasitics/$label 0 "report_parasitic_annotation gave no driver counts: [string trim $text]"
  }
  # The SDC then takes its port delays from the mean clock arrival at the registers.
  set ::clock_tree_built 1
}

# CONSTRAINTS
if {[catch {read_sdc $sdc} message]} {
  report sdc/$label 0 "$sdc: $message"
  finish
}

# SLACK
foreach {item side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    report $item/$label 0 "no constrained path"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  report $item/$label [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d endpoints below 0, worst from %s to %s" \
    [expr {$worst * 1e12}] [expr {$total * 1e12}] $count \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

finish
