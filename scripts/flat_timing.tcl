# Flat timing of the top with its slices

set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

source [file join [file dirname [info script]] flat_design.tcl]

proc read_all_parasitics {} {
    global top_spef slice_spef slices
    read_level_spef $top_spef ""
    foreach instance $slices {
        read_level_spef $slice_spef $instance
    }
}

# Load the corner's libraries and link the top with four copies of the slice
link_flat $::env(FLAT_LIBERTY) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP) FLAT

# Annotate every level
read_all_parasitics

# Constrain the mode as sign-off does, from the project root with the tree built
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Collect the case analysis of the slice's own SDC of this mode. The SDC is read in a scratch interpreter that
# only records set_case_analysis, because its clocks, budgets and exceptions name the slice's ports and would
# land on the top's.
set reader [interp create]
$reader eval {
    set cases {}
    proc get_ports {patterns} { return $patterns }
    proc set_case_analysis {value patterns} { lappend ::cases [list $value $patterns] }
    proc unknown {args} { return "" }
}
$reader eval [list source $::env(FLAT_SLICE_SDC)]
set slice_cases [$reader eval {set cases}]
interp delete $reader
if {![llength $slice_cases]} {
    error "no set_case_analysis read from $::env(FLAT_SLICE_SDC)"
}

# Hold the same pins on every slice copy. A port that the top drives from a register, such as scan_ram_bypass
# from the top's bypass synchronizer, is otherwise timed here as a single-cycle path that neither level's own
# sign-off times.
foreach case $slice_cases {
    lassign $case value patterns
    foreach instance $slices {
        foreach pattern $patterns {
            set pins [get_pins -quiet $instance/$pattern]
            if {![llength $pins]} {
                error "the slice SDC holds $pattern, which matches no pin of $instance"
            }
            set_case_analysis $value $pins
            puts "FLAT slice case $value [get_full_name [lindex $pins 0]]"
        }
    }
}

# The top's SDC derates only its own macro. The banks inside the slices have a typical view alone, so they take
# the same 10% here as in the slice's constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$::env(FLAT_BANK_MACRO)]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$::env(FLAT_BANK_MACRO)]

# Read the parasitics again, because the SDC asked for arrivals before its loads were set
read_all_parasitics

# Count an unannotated driver only where its net has a load, as sign-off does. A driver whose net leaves its
# module through a port has its loads outside, and a name that cannot be looked up counts as loaded.
proc has_load {name} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return 1
        }
        set net [get_nets -quiet -of_objects $port]
        return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
        return 0
    }
    if {[get_pins -quiet [get_full_name $net]] ne "" || [get_ports -quiet -of_objects $net] ne ""} {
        return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] > 1}]
}

# Report annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    if {[has_load $name]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
puts "FLAT unannotated loaded [llength $loaded] unloaded $unloaded"
foreach name [lrange $loaded 0 19] {
    puts "FLAT unannotated $name"
}

# Report slack
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -max -digits 4
report_tns -min -digits 4
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 4
report_checks -path_delay min -fields {slew capacitance fanout} -digits 4
puts "FLAT done"
