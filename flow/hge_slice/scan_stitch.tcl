# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set port_buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set total [llength $flops]
if {$total < $chains} {
    error "scan_stitch: $total scan flops for $chains chains"
}

# Cut the flops into equal bands from south to north, one chain a band
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    lappend bands [lrange $flops $first $last]
}

# Order each band as a loop that leaves the pin edge along its lower half and comes back along its upper half
proc chain_order {band pin_side} {
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 -increasing [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -index 1 -decreasing [lrange $band $half end]]
    if {$pin_side eq "right"} {
        set outward [lreverse $outward]
        set homeward [lreverse $homeward]
    }
    lmap entry [concat $outward $homeward] { lindex $entry 0 }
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

# Stitch each chain and end it in a lockup latch at its scan_out pin
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
    set order [chain_order [lindex $bands $k] $::env(PIN_EDGE)]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }

    # Drop the constant that drove scan_out before scan
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
                error "scan_stitch: scan_out\[$k\] is driven by [$driver getName], not by a constant"
            }
            odb::dbInst_destroy $driver
        }
    }

    # Drive scan_out through a port buffer, like every other output, so that the latch sees a known load
    set last [lindex $order end]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set latch_net [odb::dbNet_create $block "scan_lockup_${k}_q"]
    [$latch findITerm Q] connect $latch_net
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $latch_net
    [$buffer findITerm Y] connect $out_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set x [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}]
    foreach cell [list $buffer $latch] {
        $cell setLocation $x [$pin_box yMin]
        $cell setPlacementStatus PLACED
    }
    lappend lengths [llength $order]
}

# Remove tie cells that nothing reads any more
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $total flops in $chains chains of $shortest to $longest, lockup latches $::env(SCAN_LOCKUP_CELL)"
