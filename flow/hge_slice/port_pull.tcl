# Port register pull

# Move the cells of a port that global placement left beyond reach of its pin to the pin's row, at the inner
# side of the fence, and let legalization find them room there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(PORT_REACH) * $dbu)}]
set core [$block getCoreArea]
set pulled 0
dict for {name cells} $port_cells {
    set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {hypot($x - $pin_x, $y - $pin_y) <= $reach} continue
        if {$::env(PIN_EDGE) eq "left"} {
            set new_x [expr {[$core xMin] + round(2 * $dbu)}]
        } else {
            set new_x [expr {[$core xMax] - round(2 * $dbu) - [$box dx]}]
        }
        set new_y [expr {max([$core yMin], min([$core yMax] - [$box dy], $pin_y))}]
        $inst setLocation $new_x $new_y
        incr pulled
    }
}
puts "port_pull: $pulled port cells moved to their pins"
