# Idle power of the top with its slices

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

source [file join [file dirname [info script]] flat_design.tcl]

# Load the TT libraries and link the top with four copies of the slice
link_flat $::env(IDLE_LIBERTY) $::env(IDLE_SLICE_NETLIST) $::env(IDLE_TOP_NETLIST) $::env(IDLE_TOP) IDLE

# Annotate every level
read_level_spef $::env(IDLE_TOP_SPEF) ""
foreach instance $slices {
    read_level_spef $::env(IDLE_SLICE_SPEF) $instance
}

# Define the three clocks of the window
set_cmd_units -time ns
foreach {name period} $::env(IDLE_CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
}

# Keep the clocks ideal where a level is only placed, because its clock nets have no tree yet and their slew
# would charge every register as if it were driven by one cell
if {!$::env(IDLE_IDEAL_CLOCKS)} {
    set_propagated_clock [all_clocks]
}

# Count drivers of loaded nets left without parasitics. A driver whose net has no other pin and leaves through
# no port, such as an open QN, has nothing to annotate, and a tie cell's net never switches.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
        set others 1
    } else {
        set driver [get_ports -quiet $name]
        set others 0
    }
    if {$driver eq ""} {
        incr unannotated
        puts "IDLE unannotated $name"
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - $others}]
    if {$loads > 0 || ($others && [get_ports -quiet -of_objects $net] ne "")} {
        incr unannotated
        puts "IDLE unannotated $name"
    }
}
set drivers 0
foreach net [get_nets -hierarchical *] {
    incr drivers [llength [get_pins -quiet -of_objects $net -filter "direction == output"]]
}
puts "IDLE unannotated drivers $unannotated of $drivers"

# Read the window's activity
read_vcd -scope $::env(IDLE_SCOPE) -begin_time $::env(IDLE_BEGIN) -end_time $::env(IDLE_END) $::env(IDLE_VCD)

# Add power by level and part, and count pins by where their activity came from. A clock gate or buffer
# counts as clock network, as in the timer's own groups.
set scene [sta::cmd_scene]
set sums [dict create]
set origins [dict create]
set unlinked 0
set banks 0
set reorder 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
                incr unlinked
                puts "IDLE no liberty [get_full_name $inst] $cell"
                break
            }
        }
        continue
    }
    set level top
    regexp {^(u_slice[0-3])/} [get_full_name $inst] -> level

    set part combinational
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        dict incr origins [lindex [get_property $pin activity] 2]
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            set part clock
        } elseif {[get_property $pin is_register_clock]} {
            set clocked 1
        }
    }
    if {$cell eq $::env(IDLE_BANK_MACRO)} {
        set part banks
        incr banks
    } elseif {$cell eq "fakeregfile_64x64"} {
        set part reorder
        incr reorder
    } elseif {$part ne "clock" && $clocked} {
        set part registers
    }

    lassign [sta::instance_power $inst $scene] internal switching leakage
    set key [list $level $part]
    if {![dict exists $sums $key]} {
        dict set sums $key {0.0 0.0 0.0}
    }
    lassign [dict get $sums $key] sum_internal sum_switching sum_leakage
    dict set sums $key [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}]]
}

# Report
dict for {key values} $sums {
    puts "IDLE power [join $key] [join $values]"
}
set total 0
set simulated 0
set clocked 0
dict for {origin count} $origins {
    puts "IDLE origin $origin $count"
    incr total $count
    switch -- $origin {
        vcd - user { incr simulated $count }
        clock { incr clocked $count }
    }
}
puts "IDLE pins $total simulated $simulated clock $clocked other [expr {$total - $simulated - $clocked}]"
puts "IDLE cells without liberty $unlinked"
puts "IDLE macros $::env(IDLE_BANK_MACRO) $banks fakeregfile_64x64 $reorder"
puts "IDLE design [lrange [sta::design_power $scene] 0 3]"
report_power
puts "IDLE done"
