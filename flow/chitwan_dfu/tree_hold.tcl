# HOLD DELAYS
# Most hold misses at the top are scan hops and port registers between branches of the tree that
# arrive up to 100 ps apart at FF, with hundreds of picoseconds of setup to spare. Repair takes them
# one endpoint a round, about two buffers a round, and on T35's tree it had not finished after an
# hour. Such flop and SRAM inputs get a chain of delay buffers at the pin here, in two passes that first read
# every slack and then edit, since a timing query after each edit costs a timing update. Inputs with
# less setup slack than the delay they need plus a reserve are left to repair.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_step 14
set setup_reserve 100
set delays_added 0
set delay_endpoints 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set needs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set sram [string match fakeram* [$master getName]]
    if {!$sram && (![$master isSequential] || [string match ICG* [$master getName]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || ($sram ? ![$iterm isInputSignal] || $pin_name eq "clk" : $pin_name ni {D SI})} {
        continue
      }
      set pin [get_pins [string map {\\ {}} [$inst getName]]/$pin_name]
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold >= $hold_margin} {
        continue
      }
      set need [expr {$hold_margin - $hold}]
      if {[get_property $pin slack_max] >= $need + $setup_reserve} {
        lappend needs $iterm [expr {max(1, int(ceil($need / $delay_step)))}]
      }
    }
  }
  if {![llength $needs]} {
    break
  }
  if {$pass == 0} {
    set delay_endpoints [expr {[llength $needs] / 2}]
  }
  foreach {iterm count} $needs {
    lassign [$iterm getAvgXY] found x y
    for {set stage 0} {$stage < $count} {incr stage} {
      set name holddelay_[incr delays_added]
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input_net [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $input_net
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      $iterm connect $net
    }
  }
}
# The new buffers and nets need parasitics before repair reads them (EST-0104 otherwise).
estimate_parasitics -placement
set hold_line [format "hold delays: %d buffers at %d flop and SRAM inputs" $delays_added $delay_endpoints]
puts $hold_line
