# Clock arrival at the port registers

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

source [file join [file dirname [info script]] flat_design.tcl]

# Find the clock pin of a register instance
proc clock_pin {pin} {
    set instance [get_cells -of_objects [get_pins $pin]]
    set clocks [get_pins -of_objects $instance -filter "is_clock==1"]
    if {[llength $clocks] != 1} {
        error "[get_full_name $instance] has [llength $clocks] clock pins"
    }
    return $clocks
}

# Print the clock latency of a register. The edge is that of the clock at its port. The register's clock pin
# can see it inverted, and its two transitions arrive half a period apart, so the rising port edge reaches the pin
# as the earlier transition and the falling one as the later. Picking by order, not by a window of half a period,
# also reads a latency over half a period, as in the large top at SS.
proc report_register {port pin clock edge} {
    set clocks [clock_pin $pin]
    set period [get_property [get_clocks $clock] period]
    set offset [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
    set arrivals {}
    foreach transition {rise fall} {
        set arrival [get_property $clocks arrival_max_$transition]
        if {[string is double -strict $arrival]} {
            lappend arrivals [list $transition $arrival]
        }
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set found {}
    if {[llength $arrivals]} {
        lassign [lindex $arrivals [expr {$edge eq "^" ? 0 : "end"}]] transition arrival
        set latency [expr {$arrival - $offset}]
        if {$latency >= 0.0 && $latency < $period} {
            set found [list $transition $latency]
        }
    }
    if {[llength $found] != 2} {
        error "no clock arrival within a period of the $edge edge at [get_full_name $clocks]"
    }
    lassign $found transition latency
    puts [format "PORT %s %s %s %s %s %.2f" $port [get_full_name $clocks] $clock \
        [expr {$edge eq "^" ? "rise" : "fall"}] $transition $latency]
}

# Load the corner's libraries and link the top with four copies of the slice
link_flat $::env(PORT_LIBERTY) $::env(PORT_SLICE_NETLIST) $::env(PORT_TOP_NETLIST) $::env(PORT_TOP) PORT

# Constrain from the project root
set here [pwd]
cd $::env(PORT_ROOT)
source $::env(PORT_SDC)
cd $here
set_propagated_clock [all_clocks]

# Take the OCV derates off, so that every arrival is the corner's own
unset_timing_derate

# Annotate both levels
read_level_spef $::env(PORT_TOP_SPEF) ""
foreach instance $slices {
    read_level_spef $::env(PORT_SLICE_SPEF) $instance
}
report_parasitic_annotation -report_unannotated

# List the ports of one direction
proc port_names {patterns direction} {
    set names {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction} {
            lappend names [get_full_name $port]
        }
    }
    lsort $names
}

# Collect the registers as names before any arrival is asked for, because an arrival query can rerun the search
# and leave the path objects of an earlier query dangling.
set registers {}
set clock_ports {core_clk fabric_clk tck}
foreach port [port_names $::env(PORT_INPUTS) input] {
    if {$port in $clock_ports} continue
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set found 0
    # A bound with no capturing clock ends at a gate, not at a register
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        if {[get_ports -quiet $pin] ne "" || [$end target_clk] eq "NULL"} continue
        lappend registers [list $port $pin [get_name [$end target_clk]] [[$end target_clk_edge] transition]]
        incr found
    }
    if {!$found} {
        puts "PORT $port none"
    }
}

# Measure the registers in front of each output port
foreach port [port_names $::env(PORT_OUTPUTS) output] {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 64 -endpoint_path_count 64 \
        -unique_paths_to_endpoint]
    set seen {}
    foreach end $ends {
        set start [[$end path] start_path]
        set pin [get_full_name [$start pin]]
        if {[get_ports -quiet $pin] ne "" || $pin in $seen} continue
        lappend seen $pin
        if {![regexp {[\^v]m(?:ax|in) (\S+) ([\^v])} [$start tag] -> clock edge]} {
            error "unread path tag at $pin: [$start tag]"
        }
        lappend registers [list $port $pin $clock $edge]
    }
    if {![llength $seen]} {
        puts "PORT $port none"
    }
}

# Report every register's clock arrival
foreach register $registers {
    report_register {*}$register
}
puts "PORT done"
