# Pins stand on the die edge, on M5 tracks along the north and south edges and on M4 tracks along the
# west and east edges, with at least one free track between two pins.
set placed_pins {}
set used_tracks {}

proc edge_length {edge} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge in {north south}} {
    return [expr {[$die dx] / double($dbu)}]
  }
  return [expr {[$die dy] / double($dbu)}]
}

# Places one pin on the free track nearest to position, in um along the edge from its west or south end.
proc place_on_track {name edge position} {
  global placed_pins used_tracks
  set pitch 0.048
  set offset 0.012
  set last [expr {int(([edge_length $edge] - $offset) / $pitch)}]
  set wanted [expr {round(($position - $offset) / $pitch)}]
  set track ""
  for {set step 0} {$step <= $last && $track eq ""} {incr step} {
    foreach candidate [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {$candidate < 1 || $candidate >= $last} {
        continue
      }
      if {![dict exists $used_tracks $edge [expr {$candidate - 1}]] &&
          ![dict exists $used_tracks $edge $candidate] &&
          ![dict exists $used_tracks $edge [expr {$candidate + 1}]]} {
        set track $candidate
        break
      }
    }
  }
  if {$track eq ""} {
    error "no free track for $name on the $edge edge"
  }
  dict set used_tracks $edge $track 1
  set along [expr {$offset + $pitch * $track}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top [expr {[$die yMax] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  switch $edge {
    north { place_pin -pin_name $name -layer M5 -location [list $along $top] -pin_size {0.024 0.192} -force_to_die_boundary }
    south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
    west { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
    east { place_pin -pin_name $name -layer M4 -location [list $right $along] -pin_size {0.192 0.024} -force_to_die_boundary }
  }
  lappend placed_pins $name
}

# Spreads the ports that match patterns, in bus order, between two fractions of the edge. low and high
# select a range of bus bits.
proc place_pin_group {edge patterns from to {low ""} {high ""}} {
  global placed_pins
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $placed_pins} {
      continue
    }
    if {$low ne "" && [regexp {\[(\d+)\]$} $name -> bit] && ($bit < $low || $bit > $high)} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  set length [edge_length $edge]
  set count [llength $names]
  set index 0
  foreach name [lsort -dictionary $names] {
    place_on_track $name $edge [expr {($from + ($to - $from) * ($index + 0.5) / $count) * $length}]
    incr index
  }
}

# One scan_in and scan_out pair at the middle of each equal share of the edge, or of the part between
# two fractions of it, chains in index order.
proc place_scan_pins {edge chains {from 0.0} {to 1.0}} {
  set length [edge_length $edge]
  set count [llength $chains]
  set index 0
  foreach chain $chains {
    set centre [expr {($from + ($to - $from) * ($index + 0.5) / $count) * $length}]
    place_on_track "scan_in\[$chain\]" $edge [expr {$centre - 0.5}]
    place_on_track "scan_out\[$chain\]" $edge [expr {$centre + 0.5}]
    incr index
  }
}

# Places each port that matches patterns on the north or south edge, whichever is nearer to the pin of
# the block that its net reaches, level with that pin, or at the nearest of the channels given by their
# centres in um.
proc place_pins_by_block {patterns {channels {}}} {
  global placed_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $placed_pins || ![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set edge ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set edge [expr {[$box yMin] > $middle ? "north" : "south"}]
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    if {$edge eq ""} {
      error "port $name reaches no block pin"
    }
    if {[llength $channels]} {
      set nearest [lindex $channels 0]
      foreach channel $channels {
        if {abs($channel - $position) < abs($nearest - $position)} {
          set nearest $channel
        }
      }
      set position $nearest
    }
    place_on_track $name $edge $position
    incr placed
  }
  if {!$placed} {
    error "no port matches $patterns"
  }
}

proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no pin"
    }
  }
}
