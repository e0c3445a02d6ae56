# The router writes its congestion report only when gcells overflow, and an incremental route writes it
# to the file named by the session's first route, whatever name it is given itself. In run P23 the
# stage read a report that was never written and counted no overflow, while the incremental route had
# left 29 gcells over capacity in the first route's file. A route that warns of congestion (GRT-0115)
# in its messages must therefore have left a report, or the stage fails.
proc check_overflow {report what bound messages} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  if {$count == 0 && [string match *GRT-0115* $messages]} {
    error "$what: the router reports congestion (GRT-0115), but $report lists no gcell"
  }
  puts "$what: $count gcells over capacity (at most $bound)"
  if {$count > $bound} {
    error "$what left $count gcells over capacity, more than $bound"
  }
}

# A full global route with congestion rounds, its report written afresh and its overflow checked.
proc route_globally {report what} {
  global max_overflow_gcells
  file delete -force $report
  utl::teeStringBegin
  global_route -congestion_report_file $report -congestion_iterations 50 -allow_congestion -verbose
  check_overflow $report $what $max_overflow_gcells [utl::teeStringEnd]
}
