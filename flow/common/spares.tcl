# Spare-cell clusters

namespace eval spares {
    variable block [ord::get_db_block]
    variable work $::env(SPARE_WORK)
}

# Write rows, placed cells, macros and blockages for the plan
proc spares::write_layout {path} {
    variable block
    set out [open $path w]
    puts $out "dbu [$block getDbUnitsPerMicron]"
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]"
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
        puts $out "$kind [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach name [lsort -unique $::env(SPARE_MIX)] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        puts $out "master $name [$master getWidth]"
    }
    close $out
}

# Name a spare by its cluster and its kind of gate
proc spares::kind {master} {
    regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {} kind
    regsub {^DFFHQN$} $kind {dff} kind
    string tolower $kind
}

file mkdir $spares::work
spares::write_layout $spares::work/layout.txt
exec python3 [file dirname [info script]]/spares_plan.py --layout $spares::work/layout.txt --mix {*}$::env(SPARE_MIX) \
    --share $::env(SPARE_SHARE) --growth $::env(SPARE_GROWTH) --reach $::env(SPARE_REACH) \
    --margin $::env(SPARE_REACH_MARGIN) --spread $::env(SPARE_SPREAD) --clearance $::env(SPARE_CLEARANCE) \
    --avoid {*}$::env(SPARE_AVOID) --avoid-distance $::env(SPARE_AVOID_DISTANCE) \
    --avoid-margin $::env(SPARE_AVOID_MARGIN) \
    --plan $spares::work/plan.txt >@ stdout

# Create the cells, dont_touch and fixed, with every input on the cluster's TIELO output
set plan [open $spares::work/plan.txt]
set clusters [dict create]
while {[gets $plan line] >= 0} {
    lassign $line cluster position master x y orient
    dict lappend clusters $cluster [list $position $master $x $y $orient]
}
close $plan

foreach cluster [dict keys $clusters] {
    set prefix [format "spare_c%02d" $cluster]
    set tie [odb::dbNet_create $spares::block ${prefix}_tie0]
    set inputs {}
    set spares {}
    set counts [dict create]
    foreach member [dict get $clusters $cluster] {
        lassign $member position master x y orient
        set kind [spares::kind $master]
        dict incr counts $kind
        set inst [odb::dbInst_create $spares::block [[ord::get_db] findMaster $master] \
            ${prefix}_${kind}[expr {[dict get $counts $kind] - 1}]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spares $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            } elseif {$kind eq "tielo"} {
                $iterm connect $tie
            }
        }
    }
    foreach iterm $inputs {
        $iterm connect $tie
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
}
global_connect
puts "spares: [dict size $clusters] clusters placed"
