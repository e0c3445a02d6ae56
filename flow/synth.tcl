yosys -import

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)

# LIBRARIES
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# Hardened blocks below this level keep only their ports here; they are built by their own run.
set slang_args [list --top $level --keep-hierarchy --ignore-assertions]
foreach block $::env(BLOCKS) {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# REGISTER ARRAYS
# Unpacked arrays of registers (the age matrix, the lookup slots) are mapped to flip-flops before
# the memory passes. Those would widen each array to a few long words, and the flops would then
# carry the word and bit of the widened array in place of the RTL element they hold.
yosys proc
memory_collect
memory_map

# COARSE SYNTHESIS
# Every module keeps its hierarchy, so that cell names carry the instance path of their module.
synth -top $level -run :fine
keep_hierarchy
synth -top $level -flatten -run coarse:fine
synth -top $level -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
yosys rename -wire
opt -purge

# FLIP-FLOPS
# DFFHQx4 has no scan twin, so every register maps to DFFHQNx1, which the floorplan swaps to SDFHx1.
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_R.v
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
# Adders are left to ABC with a delay-driven script, which met timing better than the platform's adder cells.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file
set liberty {}
foreach lib $::env(MAP_LIBS) {
  lappend liberty -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc.script {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

# TIE CELLS AND FEED-THROUGHS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# REPORTS
set stat_libs {}
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_check.rpt check -mapped
tee -o $out_dir/synth_stat.rpt stat -top $level {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# A blackboxed block keeps slang's copies of its local parameters on its instances, which the netlist
# readers of OpenROAD and OpenSTA refuse, so they are dropped from the netlist.
set file [open $out_dir/1_synth.v r]
set netlist [read $file]
close $file
foreach block $::env(BLOCKS) {
  regsub -all "(\n  $block) #\\(\n.*?\n  \\)" $netlist {\1} netlist
}
set file [open $out_dir/1_synth.v w]
puts -nonewline $file $netlist
close $file
