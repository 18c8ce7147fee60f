# Scan output buffers

# The stitch drives each scan_out straight from its end latch, and sign-off wants a port buffer on every
# output. Insert one between latch and pin and keep it in the latch's fence. The latch is dont_touch, so the
# mark is lifted while its output is moved.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "scan_out_buffers: no cell $::env(SCAN_PORT_BUFFER) in the libraries"
}

set inserted 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(SCAN_LOCKUP_CELL)} {
        error "scan_out_buffers: scan_out\[$chain\] is not driven by a $::env(SCAN_LOCKUP_CELL)"
    }
    set latch [$driver getInst]

    # Move the latch onto its own net and let the buffer drive the port
    $latch setDoNotTouch 0
    $driver disconnect
    set latch_net [odb::dbNet_create $block "[$latch getName]_q"]
    $driver connect $latch_net
    $latch setDoNotTouch 1
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $latch_net
    [$buffer findITerm Y] connect $port_net

    # Place it on the latch, inside the same fence
    lassign [$latch getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$latch getGroup]
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    incr inserted
}
puts "scan_out_buffers: $inserted scan outputs driven through $::env(SCAN_PORT_BUFFER)"
