source $::env(FLOW_DIR)/platform.tcl
load_checkpoint 4_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells [concat $::env(DONT_USE) {*_ASAP7_75t_SL}]]

# CLOCK WIRES
# The tree runs on M4 and M5. The platform's clock estimate of 51 ohm/um is more than twice that of M5
# (19 ohm/um), and would size the tree for insertion delay it does not have.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own and clocks them well ahead of the flops,
# which costs hold buffers on every SRAM input. Their clock pins leave the tree here and are joined to
# the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# PARTITION CLOCK PINS
# At the top the tree builder put the partitions and the 178 clock gates on one macro tree with
# clusters 324 um wide, and read 3.1 ns of skew. The partitions leave the tree too, and are joined
# once it is built, at the net whose arrival with the partition's own tree meets the top's registers.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# The root is the clk port. LVT BUFx12 through the tree keeps the insertion delay near 300 ps.
# The tree's nets keep the default rule. The builder gave 378 root and gate nets double spacing, and in
# P33 nine of the ten markers left by detailed routing lay where the key clock gates' nets of the miss
# tracker cross its signal nets on M2.
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none
set tree_lines {}
if {$level eq "chitwan_dfu"} {
  source $::env(FLOW_DIR)/chitwan_dfu/tree_gates.tcl
  lappend tree_lines $gate_line
}

# Each SRAM takes the leaf net of the nearest tree buffer that clocks flops. Only buffers reached from
# the clk port through other buffers count, since a leaf behind a clock gate would gate the SRAM too.
proc ungated_leaves {block} {
  set leaves {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_flops 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clocks_flops 1
      } elseif {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {$clocks_flops} {
      lappend leaves $net [[$net getFirstOutput] getAvgXY]
    }
  }
  return $leaves
}
set leaves [ungated_leaves $block]
set sram_lines {}
foreach {iterm clock_net} $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance 0
  foreach {net location} $leaves {
    lassign $location found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "NULL" || $distance < $best_distance} {
      set best_net $net
      set best_distance $distance
    }
  }
  if {$best_net eq "NULL"} {
    error "no leaf of the clock tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best_net
  lappend sram_lines [format "%s/clk on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [$best_net getName] [expr {$best_distance / double($dbu)}]]
}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set balance_lines {}

# CLOCK BALANCE
# The tree builder balances the gates' branches against the free registers only coarsely. In P28 the
# registers' clocks spread from 322.0 to 403.9 ps at SS, with the context table's and copy gates'
# branches up to 57 ps ahead of the free registers. Pads ahead of the early gates bring each gate's
# latest leaf to within half a pad of the 75th percentile of the free leaves. A pad ahead of a gate
# moves the gate's own clock pin too, so its enable gains what its registers lose. With them (P28S2)
# the registers spread from 359.7 to 408.0 ps, the worst enable before repair goes from -240.2 to
# -217.6 ps, and setup on global routes from -211.7 to -173.3 ps, but this stage's repair now ends at
# -35.6 ps against -16.3 ps.
# At the top the same pads (136 in T33d) bring the registers from 481.6 to 625.7 ps at SS down to
# 508.2 to 602.3 ps and the port registers' spread from 96.0 to 45.8 ps, on placement estimates. The
# balance comes ahead of the partition join, which aims at the registers' mean.
set pad_cell BUFx4_ASAP7_75t_L
set pad_delay 27
set balance_percentile 0.75
source $::env(FLOW_DIR)/clock_balance.tcl
lappend balance_lines $balance_line

# PARTITION JOIN
if {[llength $partition_pins]} {
  source $::env(FLOW_DIR)/partition_clocks.tcl
  set balance_lines [concat $balance_lines $partition_lines]
}

# LEGALIZATION OF THE TREE
detailed_placement

# TIMING REPAIR
# The port budgets count from the mean clock arrival at the registers, so the constraints are read again
# with the tree built and balanced, which gives every port delay a reference pin. SLVT is allowed from
# here on.
read_constraints
unset_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
set_dont_use [get_lib_cells $::env(DONT_USE)]
estimate_parasitics -placement
report_clock_skew -digits 1

# A run with TREE_CHECKPOINT set stops here and keeps the tree before repair, for reading its paths.
if {[info exists ::env(TREE_CHECKPOINT)]} {
  save_checkpoint 5_cts_tree
  exit
}

repair_design

# Setup is missed by about a nanosecond, and unbounded repair works through every failing endpoint for
# hours without closing it. The WNS phase is held to 1,500 moves, and the TNS phase after it takes one
# round for each of the worst tenth of the failing endpoints, about a quarter of an hour together here. The
# last-gasp sweep over all failing endpoints is skipped for the same reason.
# At the top the bound is 300 moves. T36a's repair on the top's own gate leaves stood at -55.2 ps
# from its 250th move to its 686th, and its 686 moves took an hour and a half beside a partition route.
set setup_moves [expr {$level eq "chitwan_dfu" ? 300 : 1500}]
repair_timing -setup -repair_tns 10 -max_iterations $setup_moves -skip_last_gasp -verbose

# Hold is repaired at the fast corner with a 10 ps margin, since hold inside the block reads 4 to 6 ps
# worse in flat timing with the top. Repair keeps setup from getting worse, so paths that miss both keep
# their hold miss. The scan chains and the 256-bit fill inputs need most of the buffers: P13 stopped at
# the cap of 10% of the cells (7,746 buffers) with 4.5 ps still missing, so the cap is 20%.
set hold_margin 10
set hold_buffer_percent 20
if {$level eq "chitwan_dfu"} {
  source $::env(FLOW_DIR)/chitwan_dfu/tree_hold.tcl
  lappend tree_lines $hold_line
  # The iteration bound does not stop hold repair, so the top's bound is a cap of 3% of the cells.
  # After the hold delays, repair on T35's tree needed 25 buffers and under a minute (T36b).
  set hold_buffer_percent 3
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
utl::redirectStringBegin
report_clock_skew -digits 1
set skew [string trim [utl::redirectStringEnd]]
if {[info exists clock_leaves]} {
  lappend balance_lines [register_clock_spread $clock_leaves]
}
set partition_skew {}
if {[llength $partition_pins]} {
  lappend balance_lines [partition_clock_line $blocks $partition_pins $partition_latency]
  utl::redirectStringBegin
  report_clock_skew -include_internal_latency -digits 1
  set partition_skew [list "with the partitions' own trees:" [string trim [utl::redirectStringEnd]]]
}
write_stage_report 5_cts [concat $sram_lines $tree_lines $balance_lines [list $skew] $partition_skew]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 -scenes slow > $level_dir/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 -scenes fast >> $level_dir/5_cts_paths.rpt

save_checkpoint 5_cts
