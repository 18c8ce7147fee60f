# Register clock arrival

# Return the mean arrival of the rising edge at the register clock pins that a clock reaches, and their count
proc register_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" */*] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e5} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [list [expr {$sum / $count}] $count]
}
