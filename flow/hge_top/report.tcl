# hge_top stage report

# Print one line a scene, the trees and the area, so that run records can quote them.
proc report_stage {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    puts [format "%s: %-10s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $stage $name $setup $tns $hold]
  }
  report_clock_skew -setup -digits 1
  report_clock_latency -digits 1

  # Count the top's own cells; slices, macros, taps and fill stay out.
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
}
