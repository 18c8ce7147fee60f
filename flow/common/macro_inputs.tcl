# Macro input groups

# Build one path group for each macro instance and class of input pin, and one over every macro input, so that the
# worst setup slack into a macro bounds how late its clock may come, and the worst hold slack how early.
# ::macro_pin_classes holds, for each master, pairs of a class name and the pin name patterns of that class.
set ::path_groups {}
set ::path_group_checks {max min}
set ::macro_input_pins {}
foreach {master classes} $::macro_pin_classes {
    set instances [get_cells -quiet -filter "ref_name == $master" *]
    if {[llength $instances] == 0} {
        error "macro_inputs: no instance of $master"
    }
    foreach instance $instances {
        set name [get_full_name $instance]
        foreach {class patterns} $classes {
            set pins {}
            foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
                foreach pattern $patterns {
                    if {[string match $pattern [get_property $pin lib_pin_name]]} {
                        lappend pins $pin
                        break
                    }
                }
            }
            if {[llength $pins] == 0} {
                error "macro_inputs: $name has no input pin of class $class ($patterns)"
            }
            set key [llength $::macro_input_pins]
            lappend ::macro_input_pins $pins
            lappend ::path_groups [list "$name/$class" {} "lindex \$::macro_input_pins $key"]
        }
    }
}
lappend ::path_groups [list every_macro_input {} {concat {*}$::macro_input_pins}]

# The same over every macro input from each named source, a pair of a name and a cell query in ::macro_input_sources
if {[info exists ::macro_input_sources]} {
    foreach {source query} $::macro_input_sources {
        if {[llength [uplevel #0 $query]] == 0} {
            error "macro_inputs: source $source ($query) matches no cell"
        }
        lappend ::path_groups [list from_$source $query {concat {*}$::macro_input_pins}]
    }
}
source [file join [file dirname [info script]] path_groups.tcl]

# Print each macro clock pin's arrival, and its offset from the mean arrival at the register clock pins
source [file join [file dirname [info script]] clock_mean.tcl]

proc report_macro_clocks {stage} {
    lassign [register_clock_mean] mean count
    foreach {master classes} $::macro_pin_classes {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "is_clock == 1"] {
            set arrival [get_property $pin arrival_max_rise]
            puts [format "%s: clock %-40s %7.1f ps, %+6.1f ps from the %d registers' mean" $stage \
                [get_full_name $pin] $arrival [expr {$arrival - $mean}] $count]
        }
    }
}
