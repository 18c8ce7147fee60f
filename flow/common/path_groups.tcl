# Path group report

# Print the worst setup slack of each path group in every scene, and the worst hold slack where
# ::path_group_checks also names min. Each entry of ::path_groups is a name and two Tcl queries, from and to,
# either of which may be empty.
proc report_path_groups {stage} {
    set checks [expr {[info exists ::path_group_checks] ? $::path_group_checks : {max}}]
    foreach group $::path_groups {
        lassign $group name from to
        set ends {}
        if {$from ne ""} {
            lappend ends -from [uplevel #0 $from]
        }
        if {$to ne ""} {
            lappend ends -to [uplevel #0 $to]
        }
        foreach check $checks {
            set columns {}
            foreach scene [sta::scenes] {
                set paths [find_timing_paths {*}$ends -path_delay $check -group_path_count 1 -scenes [$scene name]]
                if {[llength $paths] == 0} {
                    lappend columns [format "%s %7s" [$scene name] none]
                    continue
                }
                # One path comes for each capturing clock, so take the least.
                set slack [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
                lappend columns [format "%s %7.1f" [$scene name] [expr {$slack * 1e12}]]
            }
            set label [expr {$check eq "max" ? "group" : "hold "}]
            puts [format "%s: %s %-13s %s" $stage $label $name [join $columns "  "]]
        }
    }
}
