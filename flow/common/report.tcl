# Stage reports

# Print slack per scene, the trees and the area. The tns column is report_tns_width wide, which each level sets
# before it sources this file, so that both levels keep the columns of their earlier logs.
proc report_stage {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
        puts [format "%s: %-10s setup %8.1f ps  tns %*.1f ps  hold %8.1f ps" $stage $name $setup \
            $::report_tns_width $tns $hold]
    }
    report_clock_skew -setup -digits 1
    report_clock_latency -digits 1

    # Count standard cells; blocks, taps and fill stay out
    set cells 0
    set area 0.0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    puts [format "%s: %d cells, %.1f um2, hold buffers %.1f um2 (%.2f%%)" $stage $cells $area $hold_area \
        [expr {100 * $hold_area / $area}]]
    report_path_groups $stage
}

# Count the markers in a router report
proc count_markers {file} {
    set report [open $file]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    return $markers
}

# Extract, write and read back the parasitics, then report the stage
proc report_extracted {spef stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    report_stage $stage
}
