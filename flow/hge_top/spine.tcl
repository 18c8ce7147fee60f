# Spine utilization

# Report the area of the top's own cells and reorder-buffer macros inside the spine, over the spine's area less the
# keep-out. Slices, taps and fill do not count.
proc report_spine_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round($::hge_top::spine_left * $dbu)}]
  set right [expr {round($::hge_top::spine_right * $dbu)}]
  set top [expr {round($::hge_top::die_height * $dbu)}]
  set keepout_area [expr {($::hge_top::keepout_right - $::hge_top::keepout_left) * \
    ($::hge_top::keepout_top - $::hge_top::keepout_bottom)}]
  set spine_area [expr {($::hge_top::spine_right - $::hge_top::spine_left) * $::hge_top::die_height - $keepout_area}]

  set cell_area 0.0
  set total_area 0.0
  set macro_area 0.0
  set cells 0
  set outside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(HGE_SLICE_NAME)} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} continue
    if {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {![$inst isPlaced]} continue
    incr cells
    set total_area [expr {$total_area + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $left || $x > $right} {
      incr outside
      continue
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set share [expr {100.0 * ($cell_area + $macro_area) / $spine_area}]
  puts [format "spine: %.1f um2 of cells and %.1f um2 of macros over %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $spine_area $share]
  puts [format "spine: %d placed cells of %.1f um2, %d of them outside the spine" $cells $total_area $outside]
  return $share
}
