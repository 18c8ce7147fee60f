# Port slack of one SDC

# Read the corner, the routed layout, its parasitics and the SDC
source [file join [file dirname [info script]] handoff_read.tcl]

# Report the worst setup and hold slack from the inputs and to the outputs, over every path group
set output [open $::env(HANDOFF_SLACK) w]
foreach side {max min} {
    foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
        set slack none
        foreach path [find_timing_paths -$direction $ports -path_delay $side] {
            set value [get_property $path slack]
            if {$slack eq "none" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack ne "none"} {
            set slack [format %.2f $slack]
        }
        puts $output "$side $direction $slack"
        puts "handoff_check_sdc: $side $direction $slack"
    }
}
close $output
