# SCAN FLOP SWAP
# scan_replace fails on ASAP7, so every DFFHQNx1 clocked from the clk port is replaced by SDFHx1 here,
# with SE on scan_en and SI left open for the stitch after global placement. Flops on tck and the
# synchronizers' flops, which have an asynchronous reset and another master, stay as they are.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# Follows a clock net back through clock gates and buffers to the port that drives it.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* - HB* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} {
    continue
  }
  if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_functional"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops now SDFHx1_ASAP7_75t_R, $kept DFFHQNx1 left on other clocks"
