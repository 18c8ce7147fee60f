# Constraint check of one mode

source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)

# Fail on gaps other than unconstrained endpoints
if {![check_setup -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]} {
    error "check_constraints: $::env(MODE_SDC) leaves gaps"
}

# Registers whose clock the mode holds constant, such as the RAM bypass registers outside scan
with_output_to_variable unclocked_text { check_setup -verbose -no_clock }
set held {}
foreach line [split $unclocked_text "\n"] {
    if {[regexp {^\s+(\S+)/\w+$} $line -> inst]} {
        dict set held $inst 1
    }
}

# Excuse endpoints on such a register, or fed by one through buffers alone (the next flop on its chain)
proc driver_instance {pin_name} {
    set pin [get_pins $pin_name]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}
with_output_to_variable endpoint_text { check_setup -verbose -unconstrained_endpoints }
set open_endpoints {}
set excused 0
foreach line [split $endpoint_text "\n"] {
    if {![regexp {^\s+(\S+)/(\w+)$} $line -> inst pin]} continue
    if {[dict exists $held $inst] || [dict exists $held [driver_instance $inst/$pin]]} {
        incr excused
    } else {
        lappend open_endpoints $inst/$pin
    }
}
puts "check_constraints: [dict size $held] registers on a held clock, $excused endpoints on or behind them"
if {[llength $open_endpoints]} {
    puts "check_constraints: unconstrained [lrange $open_endpoints 0 19]"
    error "check_constraints: $::env(MODE_SDC) leaves [llength $open_endpoints] endpoints unconstrained"
}
puts "check_constraints: $::env(MODE_SDC) clean"
