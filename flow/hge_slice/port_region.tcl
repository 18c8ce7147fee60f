# Port register fence

# Find the flop behind each registered port, through its port buffer, and fence both into a strip along the pin
# edge, so that every port register stays within reach of its pin.
set block [ord::get_db_block]
set unregistered {core_clk core_rst scan_* bist_start}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

set port_cells {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set skip 0
    foreach pattern $unregistered {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set ahead {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                    # Look past the port buffer and a reset or enable gate in front of the register
                    if {[string match SDFH* $master]} {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            dict lappend port_cells $name $inst
                        }
                    } elseif {![regexp {^(ICG|DLL)} $master] && ![[$inst getMaster] isBlock]
                              && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                        dict lappend port_cells $name $inst
                        lappend ahead [[$inst findITerm Y] getNet]
                    }
                } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                    dict lappend port_cells $name $inst
                    if {[is_buffer $inst]} {
                        lappend ahead [[$inst findITerm A] getNet]
                    }
                }
            }
        }
        set nets $ahead
    }
}
set members [lsort -unique [concat {*}[dict values $port_cells]]]

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($::env(PORT_STRIP) * $dbu)}]
if {$::env(PIN_EDGE) eq "left"} {
    set x0 [$core xMin]
    set x1 [expr {[$core xMin] + $depth}]
} else {
    set x0 [expr {[$core xMax] - $depth}]
    set x1 [$core xMax]
}
set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
set group [odb::dbGroup_create $region port_registers]
foreach inst $members {
    $group addInst $inst
}
puts "port_region: [llength $members] port registers and buffers fenced within $::env(PORT_STRIP) um of the pin edge"
