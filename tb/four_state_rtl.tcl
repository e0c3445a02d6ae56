yosys -import

# Icarus cannot elaborate the RTL, so each level is elaborated by slang and written out as one flat
# module of processes and cells, with the partition left as an instance as in the netlists.
set level $::env(LEVEL)
set out $::env(OUT)

foreach lib $::env(CELL_LIBS) {
  read_liberty -lib $lib
}

set slang_args [list --top $level --ignore-assertions]
foreach block $::env(BLOCKS) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level
yosys proc
bwmuxmap
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $out

# The blackboxed partition keeps slang's copies of its local parameters, which its own module lacks.
set file [open $out r]
set netlist [read $file]
close $file
foreach block $::env(BLOCKS) {
  regsub -all "(\n  $block) #\\(\n.*?\n  \\)" $netlist {\1} netlist
}
set file [open $out w]
puts -nonewline $file $netlist
close $file
