# A partition's own tree stands in its timing view as the clock pin's shortest and longest clock tree
# paths, which this returns in ps, shortest first.
proc view_clock_latency {view_file} {
  set view [open $view_file]
  set text [read $view]
  close $view
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {pin\("clk"\).*?SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> latency($side)]} {
      error "$view_file gives no ${side}_clock_tree_path at the clk pin"
    }
  }
  return [list $latency(min) $latency(max)]
}
