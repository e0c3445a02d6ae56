# Each case runs the overflow check on a report and a route's messages, and states whether the check
# must stop the stage.
source flow/overflow.tcl
set folder [file join $::env(CHECK_DIR) overflow_bad]
file mkdir $folder
set missing [file join $folder missing.rpt]
file delete -force $missing
set crowded [file join $folder crowded.rpt]
set channel [open $crowded w]
foreach gcell {1 2 3} {
  puts $channel "violation type: Horizontal congestion"
  puts $channel "\tcomment: capacity:13 usage:14 overflow:1"
}
close $channel

set warning {[WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.}
set cases [list \
  [list "congestion warned, report missing" $missing 100 $warning 1] \
  [list "three gcells against a bound of two" $crowded 2 {} 1] \
  [list "three gcells against a bound of 100" $crowded 100 $warning 0] \
  [list "no congestion, no report" $missing 100 {} 0]]

set passed 0
set failed 0
foreach case $cases {
  lassign $case name report bound messages must_stop
  set stopped [catch {check_overflow $report $name $bound $messages} message]
  if {$stopped == $must_stop} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name (stopped $stopped, must stop $must_stop: $message)"
    incr failed
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
