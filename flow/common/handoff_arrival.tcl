# Clock arrivals of one mode and corner

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# Read the corner, the routed layout, its parasitics and the committed constraints of the mode
source [file join [file dirname [info script]] handoff_read.tcl]

# Write each clock's mean arrival at its registers, and the early and late arrival at the register that the
# constraints take as reference, in ps
set output [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff_arrival: $name has no reference register in $mode at $corner"
    }
    set pin [lindex $words [expr {$at + 1}]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set line [format "%s %s %s %.3f %.3f %.3f %s" $mode $corner $name $mean $early $late [get_full_name $pin]]
    puts $output $line
    puts "handoff_arrival: $line"
}
close $output
