# RESULTS
set passed 0
set failed 0

proc report {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $detail"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

# Lists at most five names, then the count of the rest.
proc some {names} {
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append shown " and [expr {[llength $names] - 5}] more"
  }
  return $shown
}

# Value of an environment variable, or an empty string.
proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# Files named by an environment variable. Each one missing fails the item.
proc input_files {item variable} {
  set files [setting $variable]
  if {![llength $files]} {
    report $item 0 "$variable names no file"
    return {}
  }
  set missing [lmap file $files {expr {[file readable $file] ? [continue] : $file}}]
  if {[llength $missing]} {
    report $item 0 "$variable: [some $missing] missing"
    return {}
  }
  return $files
}

# Reads the database of a level in OpenROAD and returns its block. A wrong level or database fails
# the item and ends the check.
proc read_level {item level database} {
  if {$level ni {dfu_partition chitwan_dfu}} {
    report $item 0 "LEVEL is '$level', not dfu_partition or chitwan_dfu"
    finish
  }
  if {![file readable $database]} {
    report $item 0 "$database is missing"
    finish
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    report $item 0 "$database does not hold $level"
    finish
  }
  return $block
}
