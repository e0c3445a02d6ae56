source [file join [file dirname [info script]] results.tcl]

# DATABASE
set level [setting LEVEL]
set folder [setting SCAN_DIR]
if {$folder eq ""} {
  report netlist 0 "SCAN_DIR is not set"
  finish
}
set database [setting DATABASE]
set block [read_level netlist $level $database]

# STITCHED NETLIST
# The fanout trees give each buffer the name of the net that it drives, which Verilog does not allow
# in one module. Such buffers are renamed in this session alone.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
if {$renamed} {
  puts "note: $renamed instances share the name of a net and are written with the suffix _cell"
}
file mkdir $folder
set netlist [file join $folder $level.v]
write_verilog $netlist

# SIMULATION COPY
# The cell models exist for RVT alone, and the flavours share their logic, so every cell is simulated
# by its RVT model. Each flop is replaced by a wrapper that delays its output by 10 ps: with zero
# delays, a flop behind a deeper clock path would take the new value of the flop before it.
set wrappers [read [open [file join [file dirname [info script]] scan_shift_cells.v]]]
set delayed [lmap {-> name} [regexp -all -inline -line {^`DELAYED_\w+\((\w+)\)} $wrappers] {set name}]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict incr masters [regsub {_ASAP7_75t_(L|SL)$} [$master getName] {_ASAP7_75t_R}]
  }
}
set unwrapped [lmap name [dict keys $masters] {expr {$name in $delayed ? [continue] : $name}}]
if {[llength $unwrapped]} {
  report netlist 0 "no delayed model in scripts/scan_shift_cells.v for [some $unwrapped]"
  finish
}
set text [read [open $netlist]]
set text [regsub -all -line {^(\s*\w+)_ASAP7_75t_(L|SL)(\s)} $text {\1_ASAP7_75t_R\3}]
set text [regsub -all -line "^(\\s*)([join [dict keys $masters] |])(\\s)" $text {\1delayed_\2\3}]
set file [open [file join $folder ${level}_sim.v] w]
puts -nonewline $file $text
close $file

# PORT CONNECTIONS
# Shift holds scan_en and scan_mode at 1, rst_n released and the TAP in reset. Other inputs are 0.
set held {clk clk scan_en 1'b1 scan_mode 1'b1 rst_n 1'b1 trst_n 1'b0 scan_in scan_in scan_out scan_out}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[\d+\]$} [$bterm getName] {} name
  dict set ports $name [$bterm getIoType]
}
set connections {}
dict for {name direction} $ports {
  if {[dict exists $held $name]} {
    lappend connections "  .$name\([dict get $held $name]\)"
  } elseif {$direction eq "INPUT"} {
    lappend connections "  .$name\('0\)"
  } else {
    lappend connections "  .$name\(\)"
  }
}
set file [open [file join $folder ${level}_ports.svh] w]
puts $file [join $connections ",\n"]
close $file

# COUNTS FOR THE BENCH
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*} [$bterm getName]] ? 1 : [continue]}}]]
set file [open [file join $folder ${level}_scan.svh] w]
puts $file "`define SCAN_FLOPS_$level $scan_flops"
puts $file "`define SCAN_CHAINS_$level $chains"
close $file
report netlist [expr {$scan_flops > 0 && $chains > 0}] "$netlist written from $database, $scan_flops scan flops, $chains scan inputs"
finish
