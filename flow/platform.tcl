set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set blocks $::env(BLOCKS)
set_thread_count $::env(THREADS)

# TECHNOLOGY, CELLS AND MACROS
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach block $blocks {
  read_lef build/$block/$block.lef
}

# TIMING LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message PPL 70
# One corner a session, slow unless the stage names another.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_libs [dict create slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS]
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
foreach block $blocks {
  read_liberty build/$block/${block}_$corner.lib
}

# Reads the level's functional constraints and fails on any warning, such as a name that matches nothing.
# scan_en and scan_mode are then freed, so that the flow also times and repairs the shift paths, and
# the flow's own constraints for that are added.
proc read_constraints {} {
  global level
  foreach name {func flow} {
    utl::teeStringBegin
    read_sdc constraints/$level/$name.sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
      error "constraints/$level/$name.sdc: $line"
    }
    if {$name eq "func"} {
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
  }
}

# Parasitic estimates and constraints need a linked design.
proc setup_timing {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_constraints
}

proc load_netlist {} {
  global level level_dir
  read_verilog $level_dir/1_synth.v
  link_design $level
  setup_timing
}

proc load_checkpoint {name} {
  global level_dir
  read_db $level_dir/$name.odb
  setup_timing
}

proc save_checkpoint {name} {
  global level_dir
  write_db $level_dir/$name.odb
}
