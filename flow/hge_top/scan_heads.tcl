# Chain-head lockup latches

# Follow a clock net back through buffers, inverters and clock gates to its input port.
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
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Latch the head of every chain that starts off core_clk. The scan inputs are timed on core_clk, and in the
# 1 GHz modes the crossing bound of 1.0 ns cannot hold their 4 ns budget, so a core_clk lockup latch takes the
# data first, as at a domain change inside a chain. The latch adds no bit to the chain.
set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set head NULL
  set slice_chain 0
  while {$net ne "NULL" && $head eq "NULL"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[$master isBlock]} {
      set slice_chain 1
      break
    } elseif {[[$load getMTerm] getName] eq "SI"} {
      set head $load
    } elseif {[regexp {^BUF} [$master getName]]} {
      set net [[[$load getInst] findITerm Y] getNet]
    } else {
      break
    }
  }
  if {$slice_chain} continue
  if {$head eq "NULL"} {
    utl::error FLW 20 "scan_in\[$chain\] reaches no single SI pin through its port buffers"
  }
  set flop [$head getInst]
  if {[clock_port [[$flop findITerm CLK] getNet]] eq "core_clk"} continue
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_head]
  $head disconnect
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $core_clock
  set latch_net [odb::dbNet_create $block scan_lockup_${chain}_head_Q]
  [$latch findITerm Q] connect $latch_net
  $head connect $latch_net
  set box [$flop getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  puts "scan_heads: scan_in\[$chain\] enters [$flop getName] off core_clk, latched by [$latch getName]"
}

# Legalize the latches beside their flops
detailed_placement
