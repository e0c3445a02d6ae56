source [file join [file dirname [info script]] results.tcl]
package require json

# Worst static drop of each rail in a report, as {net percent}. A report is either the report.json of
# a sign-off run, whose ir check has one item drop/NET for each rail, or the log of OpenROAD's
# analyze_power_grid. Anything else in the place of a figure fails the report.
proc rail_drops {item file level} {
  set text [read [open $file]]
  set drops {}
  if {[string match *.json $file]} {
    if {[catch {json::json2dict $text} run]} {
      report $item 0 "$file is not JSON: $run"
      return {}
    }
    if {![dict exists $run top] || [dict get $run top] ne $level} {
      report $item 0 "$file is not a sign-off run of $level"
      return {}
    }
    if {[dict exists $run early] && [dict get $run early]} {
      report $item 0 "$file is an early run, which has no IR drop"
      return {}
    }
    if {![dict exists $run checks ir items]} {
      report $item 0 "$file has no ir check"
      return {}
    }
    foreach entry [dict get $run checks ir items] {
      if {![regexp {^drop/(\S+)$} [dict get $entry name] -> net]} {
        continue
      }
      if {![regexp {^([0-9.eE+-]+) % \(at most } [dict get $entry text] -> percent]} {
        report $item 0 "$file: drop/$net reads '[dict get $entry text]'"
        return {}
      }
      lappend drops $net $percent
    }
  } else {
    set blocks [regexp -all -inline {#+ IR report #+\n([^#]*)\n#+} $text]
    foreach {-> block} $blocks {
      if {![regexp -line {^Net\s+:\s+(\S+)$} $block -> net] ||
          ![regexp -line {^Percentage drop\s+:\s+([0-9.eE+-]+) %$} $block -> percent]} {
        report $item 0 "$file: an IR report without its net or its percentage drop"
        return {}
      }
      lappend drops $net $percent
    }
  }
  if {![llength $drops]} {
    report $item 0 "$file holds no drop figure"
  }
  return $drops
}

# REPORTS
set top_report [input_files reports TOP_IR_REPORT]
set partition_report [input_files reports PARTITION_IR_REPORT]
if {$failed} {
  finish
}
set top [rail_drops reports $top_report chitwan_dfu]
set partition [rail_drops reports $partition_report dfu_partition]
if {$failed} {
  finish
}

# RAILS
# Both reports are taken at peak power. Static drop scales with current, so the levels' drops add and
# then scale by 1.25.
foreach net [lsort -unique [concat [dict keys $top] [dict keys $partition]]] {
  if {![dict exists $top $net] || ![dict exists $partition $net]} {
    report ir_sum/$net 0 "$net is in only one of $top_report and $partition_report"
    continue
  }
  set top_drop [dict get $top $net]
  set partition_drop [dict get $partition $net]
  set sum [expr {1.25 * ($top_drop + $partition_drop)}]
  report ir_sum/$net [expr {$sum <= 3.0}] [format "1.25 x (top %.3f%% + partition %.3f%%) = %.3f%%, target at most 3%%" \
    $top_drop $partition_drop $sum]
}

finish
