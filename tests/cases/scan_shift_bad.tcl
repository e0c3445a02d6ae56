read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]

# Scan input that a net reaches, at once or through buffers that repair put in, which may also feed
# the logic. NULL where the net reaches none.
proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_input [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Scan flops of a chain in shift order.
proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set input [scan_input $net]] ne "NULL"} {
    set flop [$input getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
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
