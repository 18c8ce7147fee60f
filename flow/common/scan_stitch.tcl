# Scan chain stitching

namespace eval scan_stitch {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
}

proc scan_stitch::setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq "required"} {
        error "scan_stitch: $name is not set"
    }
    return $default
}

proc scan_stitch::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_stitch::pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_stitch::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk a clock net back through clock gates to the net that feeds the first of them
proc scan_stitch::ungated {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set source [driver $net]
        if {$source eq "NULL" || ![regexp {^ICG} [[[$source getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$source getInst] findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "scan_stitch: clock gate [[$source getInst] getName] has no clock"
        }
    }
    error "scan_stitch: more than 8 clock gates in a row"
}

# Walk a net back to its input port through buffers, inverters and, for clocks, clock gates. The result is the
# port's name, with a trailing ! where an odd number of inverters stands between.
proc scan_stitch::source_port {net {through_gates 0}} {
    set inverted 0
    set start [$net getName]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "[$bterm getName]!" : [$bterm getName]}]
            }
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            error "scan_stitch: net $start has no driver"
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            error "scan_stitch: net $start comes from [$inst getName] ($master), which is no buffer[expr {$through_gates ? { or clock gate} : {}}]"
        }
        if {$net eq "NULL"} {
            error "scan_stitch: net $start is open at [$inst getName]"
        }
    }
    error "scan_stitch: net $start is deeper than 32 cells"
}

# Follow a port's net through its port buffer, so that the chain joins the buffered side
proc scan_stitch::port_net {bterm} {
    variable block
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc scan_stitch::output_net {inst pin} {
    variable block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc scan_stitch::json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc scan_stitch::microns {value} {
    variable dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Put a latch into every fence that holds its spot, so that legalization keeps it there
proc scan_stitch::join_fences {inst x y} {
    variable block
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                foreach group [$region getGroups] {
                    $group addInst $inst
                }
            }
        }
    }
}

proc scan_stitch::place_latch {inst x y} {
    variable block
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    join_fences $inst $x $y
    list $x $y
}

set block $scan_stitch::block
set db [ord::get_db]
set chain_count [scan_stitch::setting SCAN_CHAINS required]
set first_chain [scan_stitch::setting SCAN_FIRST_CHAIN 0]
set json_path [scan_stitch::setting SCAN_JSON required]
set flop_pattern [scan_stitch::setting SCAN_FLOP_CELLS SDFH*]
set skip_clocks [scan_stitch::setting SCAN_SKIP_CLOCKS ""]
set sync_pattern [scan_stitch::setting SCAN_SYNC_FIRST_STAGE ""]
set lockup_name [scan_stitch::setting SCAN_LOCKUP_CELL required]
set lockup_master [$db findMaster $lockup_name]
if {$lockup_master eq "NULL"} {
    error "scan_stitch: no cell $lockup_name in the libraries"
}

# Find the scan enable behind its port buffer
set enable_port [$block findBTerm [scan_stitch::setting SCAN_ENABLE scan_en]]
if {$enable_port eq "NULL"} {
    error "scan_stitch: no port [scan_stitch::setting SCAN_ENABLE scan_en]"
}
set enable_net [scan_stitch::port_net $enable_port]

# Collect the scan flops with their places and clock domains
set flops {}
set domains {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $flop_pattern [$master getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    set domain [scan_stitch::source_port $clock_net 1]
    if {[string trimright $domain !] in $skip_clocks} {
        error "scan_stitch: [$inst getName] is a scan flop on [string trimright $domain !], which no chain may hold"
    }

    # Check SE, and tie it to scan_en where nothing drives it
    set enable_iterm [$inst findITerm SE]
    set net [$enable_iterm getNet]
    if {$net eq "NULL"} {
        $enable_iterm connect $enable_net
    } elseif {[scan_stitch::source_port $net] ne [$enable_port getName]} {
        error "scan_stitch: SE of [$inst getName] is not driven from [$enable_port getName]"
    }

    lassign [scan_stitch::centre $inst] x y
    set inverting [expr {[$master findMTerm QN] ne "NULL"}]
    set sync_first [expr {$sync_pattern ne "" && [string match $sync_pattern [$inst getName]]}]
    lappend flops [list $inst $x $y $domain $inverting $sync_first]
    dict incr domains $domain
}
set total [llength $flops]
if {$total < 2 * $chain_count} {
    error "scan_stitch: $total scan flops for $chain_count chains"
}
puts "scan_stitch: $total scan flops in [dict size $domains] clock domains ([join [lmap {name count} $domains {string cat $name " " $count}] {, }])"

# Find the edge that holds the scan pins: along it runs the band order, across it the depth
set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [expr {$first_chain + $k}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    if {[llength [$scan_out getBPins]] == 0 || [llength [$scan_in getBPins]] == 0} {
        error "scan_stitch: scan ports of chain $chain are not placed"
    }
    lappend ports [list $chain $scan_in $scan_out]
}
set die [$block getDieArea]
lassign [scan_stitch::pin_centre [lindex $ports 0 2]] pin_x pin_y
set gaps [dict create \
    left [expr {$pin_x - [$die xMin]}] right [expr {[$die xMax] - $pin_x}] \
    bottom [expr {$pin_y - [$die yMin]}] top [expr {[$die yMax] - $pin_y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
set along [expr {$edge in {left right} ? 2 : 1}]
set across [expr {3 - $along}]
switch $edge {
    left { lassign [list [$die xMin] 1] origin sign }
    right { lassign [list [$die xMax] -1] origin sign }
    bottom { lassign [list [$die yMin] 1] origin sign }
    top { lassign [list [$die yMax] -1] origin sign }
}
puts "scan_stitch: scan pins on the $edge edge"

# Order each domain along the edge, domains in the order of their mean position
set domain_order [lsort -real -index 1 [lmap {domain count} $domains {
    set sum 0.0
    foreach flop $flops {
        if {[lindex $flop 3] eq $domain} {
            set sum [expr {$sum + [lindex $flop $along]}]
        }
    }
    list $domain [expr {$sum / $count}]
}]]
set sequence {}
foreach entry $domain_order {
    set members {}
    foreach flop $flops {
        if {[lindex $flop 3] eq [lindex $entry 0]} {
            lappend members $flop
        }
    }
    lappend sequence {*}[lsort -integer -index $along $members]
}

# Cut the sequence into bands of equal length, the first few one flop longer
set bands {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
    lappend bands [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# Hand the bands to the chains in pin order along the edge
set chain_order [lsort -integer -index 1 [lmap port $ports {
    list $port [lindex [scan_stitch::pin_centre [lindex $port 2]] [expr {$along - 1}]]
}]]
set band_order [lsort -real -index 1 [lmap band $bands {
    set sum 0.0
    foreach flop $band {
        set sum [expr {$sum + [lindex $flop $along]}]
    }
    list $band [expr {$sum / [llength $band]}]
}]]

set chains {}
set latch_count 0
set longest_hop 0
foreach chain_entry $chain_order band_entry $band_order {
    lassign [lindex $chain_entry 0] chain scan_in scan_out
    set band [lindex $band_entry 0]
    set axis [expr {$along - 1}]
    set in_low [expr {[lindex [scan_stitch::pin_centre $scan_in] $axis] <= [lindex [scan_stitch::pin_centre $scan_out] $axis]}]

    # Split the band into runs of one clock domain
    set runs {}
    set run {}
    foreach flop $band {
        if {$run ne "" && [lindex $run end 3] ne [lindex $flop 3]} {
            lappend runs $run
            set run {}
        }
        lappend run $flop
    }
    lappend runs $run

    # Order each run as a loop that leaves the pin edge along one half and comes back along the other, so that it
    # starts near scan_in and ends near scan_out
    set ordered_runs {}
    foreach run $runs {
        set keyed [lmap flop [lsort -integer -index $along $run] {
            list $flop [expr {$sign * ([lindex $flop $across] - $origin)}]
        }]
        set half [expr {[llength $keyed] / 2}]
        set low [lrange $keyed 0 [expr {$half - 1}]]
        set high [lrange $keyed $half end]
        if {!$in_low} {
            lassign [list $high $low] low high
        }
        set loop [concat [lsort -integer -index 1 $low] [lsort -integer -index 1 -decreasing $high]]
        set run [lmap entry $loop {lindex $entry 0}]

        # Keep a synchronizer's first stage off the end of a run, where its output would leave the synchronizer for
        # a latch or a port
        set last [expr {[llength $run] - 1}]
        if {[lindex $run $last 5]} {
            set i [expr {$last - 1}]
            while {$i >= 0 && [lindex $run $i 5]} {
                incr i -1
            }
            if {$i < 0} {
                error "scan_stitch: chain $chain holds a run of synchronizer first stages alone"
            }
            set moved [lindex $run $i]
            set run [lreplace $run $i $i [lindex $run $last]]
            set run [lreplace $run $last $last $moved]
        }
        lappend ordered_runs $run
    }

    # Stitch from scan_in, with a lockup latch after every run
    set net [scan_stitch::port_net $scan_in]
    set previous [scan_stitch::pin_centre $scan_in]
    set cells {}
    set latches {}
    set parity 0
    set run_count [llength $ordered_runs]
    for {set r 0} {$r < $run_count} {incr r} {
        set run [lindex $ordered_runs $r]
        foreach flop $run {
            lassign $flop inst x y domain inverting
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                error "scan_stitch: SI of [$inst getName] is connected already"
            }
            $si connect $net
            set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            set longest_hop [expr {max($longest_hop, $hop)}]
            set previous [list $x $y]
            lappend cells [list [$inst getName] [[$inst getMaster] getName] $domain $parity $inverting]
            set parity [expr {$parity ^ $inverting}]
            set net [scan_stitch::output_net $inst [expr {$inverting ? "QN" : "Q"}]]
        }

        # Clock the latch like the run's last flop, but ahead of its clock gate. A gate that a mode holds shut,
        # such as a bank's RAM bypass gate in func, would leave the latch and its scan_out untimed in that mode.
        # Place the latch beside scan_out at the chain's end, and halfway to the next flop at a domain change.
        set last_inst [lindex $run end 0]
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$r"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [scan_stitch::ungated [[$last_inst findITerm CLK] getNet]]
        if {$r == $run_count - 1} {
            lassign [scan_stitch::pin_centre $scan_out] x y
        } else {
            lassign [lindex $ordered_runs [expr {$r + 1}] 0] next_inst next_x next_y
            set x [expr {([lindex $previous 0] + $next_x) / 2}]
            set y [expr {([lindex $previous 1] + $next_y) / 2}]
        }
        lassign [scan_stitch::place_latch $latch $x $y] x y
        lappend latches [list [$latch getName] $lockup_name [lindex $run end 3] [llength $cells] $x $y]
        incr latch_count
        set net [scan_stitch::output_net $latch Q]
    }

    # Drive scan_out from the last latch, and take off the constant that drove it, with its port buffers
    set out_net [$scan_out getNet]
    if {$out_net ne "NULL"} {
        $scan_out disconnect
        set source [scan_stitch::driver $out_net]
        while {$source ne "NULL"} {
            set inst [$source getInst]
            set master [[$inst getMaster] getName]
            set driven [$source getNet]
            set unread [expr {[llength [$driven getITerms]] == 1 && [llength [$driven getBTerms]] == 0}]
            if {[regexp {^TIE} $master]} {
                if {$unread} {
                    odb::dbNet_destroy $driven
                }
                break
            }
            if {![regexp {^BUF} $master]} {
                error "scan_stitch: [$scan_out getName] is driven by [$inst getName] ($master), not by a constant"
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$unread} {
                odb::dbNet_destroy $driven
            }
            if {$input eq "NULL" || [llength [$input getITerms]] != 1 || [llength [$input getBTerms]] > 0} {
                break
            }
            set source [scan_stitch::driver $input]
        }
    }
    $scan_out connect $net

    lappend chains [list $chain [$scan_in getName] [$scan_out getName] $cells $latches $parity]
}

# Keep the repair steps off the latches
foreach entry $chains {
    foreach latch [lindex $entry 4] {
        [$block findInst [lindex $latch 0]] setDoNotTouch 1
    }
}

# Remove tie cells that nothing reads any more
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set used 1
        } else {
            odb::dbNet_destroy $net
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# Write the chain description
set file [open $json_path w]
puts $file "{"
puts $file "  \"design\": [scan_stitch::json_string [$block getName]],"
puts $file "  \"scan_enable\": [scan_stitch::json_string [$enable_port getName]],"
puts $file "  \"chains\": \["
set chain_texts {}
foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry chain scan_in scan_out cells latches parity
    # Give edges and latch enables at the clock port. A flop takes data at the rising edge of its clock pin, and a
    # lockup latch is open while its clock pin is low.
    set cell_texts [lmap cell $cells {
        lassign $cell name master domain load_inverted inverting
        format {        {"name": %s, "cell": %s, "clock": %s, "load_inverted": %s, "inverting": %s, "edge": "%s", "scan_in_pin": "SI", "scan_enable_pin": "SE", "clock_pin": "CLK", "scan_out_pin": "%s"}} \
            [scan_stitch::json_string $name] [scan_stitch::json_string $master] [scan_stitch::json_string $domain] \
            [expr {$load_inverted ? "true" : "false"}] [expr {$inverting ? "true" : "false"}] \
            [expr {[string match *! $domain] ? "falling" : "rising"}] [expr {$inverting ? "QN" : "Q"}]
    }]
    set latch_texts [lmap latch $latches {
        lassign $latch name master domain after x y
        format {        {"name": %s, "cell": %s, "clock": %s, "after": %d, "x": %s, "y": %s, "enable": "%s", "data_pin": "D", "clock_pin": "CLK", "output_pin": "Q"}} \
            [scan_stitch::json_string $name] [scan_stitch::json_string $master] [scan_stitch::json_string $domain] \
            $after [scan_stitch::microns $x] [scan_stitch::microns $y] [expr {[string match *! $domain] ? "high" : "low"}]
    }]

    # One segment a run of one clock, closed by its latch
    set first 0
    set segment_texts [lmap latch $latches {
        lassign $latch name master domain after
        set text [format {        {"clock": %s, "edge": "%s", "first": %d, "last": %d, "lockup_latch": %s}} \
            [scan_stitch::json_string $domain] [expr {[string match *! $domain] ? "falling" : "rising"}] \
            $first [expr {$after - 1}] [scan_stitch::json_string $name]]
        set first $after
        set text
    }]
    lappend chain_texts [join [list \
        "    \{" \
        "      \"chain\": $chain," \
        "      \"scan_in\": [scan_stitch::json_string $scan_in]," \
        "      \"scan_out\": [scan_stitch::json_string $scan_out]," \
        "      \"length\": [llength $cells]," \
        "      \"output_inverted\": [expr {$parity ? "true" : "false"}]," \
        "      \"segments\": \[\n[join $segment_texts ",\n"]\n      \]," \
        "      \"cells\": \[\n[join $cell_texts ",\n"]\n      \]," \
        "      \"latches\": \[\n[join $latch_texts ",\n"]\n      \]" \
        "    \}"] "\n"]
}
puts $file [join $chain_texts ",\n"]
puts $file "  \]"
puts $file "}"
close $file

# Report lengths and balance
set lengths [lmap entry $chains {llength [lindex $entry 3]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan_stitch: %d flops in %d chains of %d to %d (%.2f%% apart), %d lockup latches (%s), longest hop %s um" \
    $total $chain_count $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $latch_count \
    $lockup_name [scan_stitch::microns $longest_hop]]
puts "scan_stitch: chain description in $json_path"
