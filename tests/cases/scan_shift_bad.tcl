read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# Scan flops of a chain in shift order, through the buffers that repair put between them. A flop
# output that also feeds a buffer of the logic leads to the scan input beside it.
proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set flop "NULL"
    set buffer "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop $inst
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$flop ne "NULL"} {
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    } elseif {$buffer ne "NULL"} {
      set net [[$buffer findITerm Y] getNet]
    } else {
      set net "NULL"
    }
  }
  return $flops
}

# SKIPPED FLOP
# The 101st flop of chain 2 takes the scan input of the 100th, which then leaves the chain.
set flops [chain_flops 2]
set skipped [lindex $flops 99]
set follower [[lindex $flops 100] findITerm SI]
set input [[$skipped findITerm SI] getNet]
$follower disconnect
$follower connect $input
puts "chain 2 skips [$skipped getName]"

# TIED FLOP
set tie ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set tie $inst
    break
  }
}
set constant [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
set tied [lindex [chain_flops 5] 899]
[$tied findITerm SI] disconnect
[$tied findITerm SI] connect $constant
puts "chain 5 ties the scan input of [$tied getName] low"

write_db $::env(BAD_DATABASE)
