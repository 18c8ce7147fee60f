# Top scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains 12
set first_port 64
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Follow a clock net back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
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

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_lockup {name data_net clock_net near} {
  set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set box [$near getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  set out [odb::dbNet_create [ord::get_db_block] "${name}_Q"]
  [$latch findITerm Q] connect $out
  return $out
}

# Collect the scan flops with their clock port and placed centre
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk fabric_clk}} {
    utl::error FLW 11 "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {$clock eq "core_clk"}] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]

# Cut the flops into equal bands, fabric_clk flops first and then south to north, so that only the first chain
# changes clock domain.
set flops [lsort -integer -index 1 [lsort -integer -index 3 $flops]]
set lengths {}
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set band [lrange $flops [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]

  # Order each domain of the band by x, alternating direction in 5 um strips of y
  set domains {}
  foreach domain {0 1} {
    set strips {}
    foreach entry $band {
      if {[lindex $entry 1] != $domain} continue
      dict lappend strips [expr {[lindex $entry 3] / 5000}] $entry
    }
    set ordered {}
    foreach strip [lsort -integer [dict keys $strips]] {
      set row [lsort -integer -index 2 [dict get $strips $strip]]
      if {$strip % 2} { set row [lreverse $row] }
      lappend ordered {*}[lmap entry $row { lindex $entry 0 }]
    }
    lappend domains $ordered
  }

  # Put fabric_clk flops in the middle of the chain, so that both ends and both ports stay on core_clk.
  lassign $domains fabric core
  if {[llength $core] < 2} {
    utl::error FLW 13 "scan_stitch: chain [expr {$first_port + $k}] has too few core_clk flops to hold its fabric_clk flops"
  }
  set middle [expr {[llength $core] / 2}]
  set order [concat [lrange $core 0 $middle-1] $fabric [lrange $core $middle end]]

  # Keep a synchronizer's first stage from ending the chain.
  if {[regexp {\.stage} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  set port [expr {$first_port + $k}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach flop $order {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$previous ne "" && [clock_root $clock_net] ne [clock_root [[$previous findITerm CLK] getNet]]} {
      set net [add_lockup "scan_lockup_domain_${k}_$lockups" $net [[$previous findITerm CLK] getNet] $previous]
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
    set previous $flop
  }

  # Drop the buffered constant that drove scan_out before scan, and end the chain in a lockup latch.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      utl::error FLW 12 "scan_stitch: scan_out\[$port\] is driven by [$driver getName], not by a constant"
    }
    odb::dbInst_destroy $driver
  }
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$port"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$latch findITerm Q] connect $out_net
  set box [$previous getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  lappend lengths [llength $order]
}

# Remove tie cells that nothing reads any more
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $total flops in $chains chains of $shortest to $longest, $lockups lockup latches between domains"
