# hge_top macro placement and keep-out

source $::env(HGE_TOP_GEOMETRY)
source $::env(HGE_TOP_FLOW)/spine.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the instances of one master, ordered by the last number in their names.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      utl::error FLW 1 "$master_name instance [$inst getName] has no index in its name"
    }
    lappend found [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Round a macro's origin down onto the track pitch of its pin layer, so that every pin lies on a track. The
# macros' pins sit on tracks counted from their own origin, and the router finds no access point otherwise.
proc pitch_of {layer_name} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  return [expr {double($step) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc on_track {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# place the slices
set slices [instances_of $::env(HGE_SLICE_NAME)]
if {[llength $slices] != 4} {
  utl::error FLW 2 "expected four $::env(HGE_SLICE_NAME) instances, found [llength $slices]"
}
set east_x [expr {$::hge_top::die_width - $::hge_top::slice_width}]
set north_y [on_track [expr {$::hge_top::die_height - $::hge_top::slice_height}] [pitch_of M6]]
set slice_places [list \
  [list 0 0 MY] \
  [list $east_x 0 R0] \
  [list 0 $north_y MY] \
  [list $east_x $north_y R0]]
foreach name $slices place $slice_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# Stack the reorder-buffer pairs of the west slices in the west column and those of the east slices in the east
# column, with the north slice's pair on top. Macro 2s+k belongs to slice s, and its level counts down from the
# north edge. Pins face the spine's axis.
set rob_macros [instances_of fakeregfile_64x64]
if {[llength $rob_macros] != 8} {
  utl::error FLW 3 "expected eight fakeregfile_64x64 instances, found [llength $rob_macros]"
}
set rob_pitch [pitch_of M4]
# Stack the macros 0.128 um apart, the nearest step on the pitch that clears the spacing of their M4 edges.
set rob_step [expr {ceil(($::hge_top::rob_height + 0.1) / $rob_pitch - 1e-6) * $rob_pitch}]
set rob_slots {0 {west 2} 1 {west 3} 2 {east 2} 3 {east 3} 4 {west 0} 5 {west 1} 6 {east 0} 7 {east 1}}
foreach name $rob_macros macro_index {0 1 2 3 4 5 6 7} {
  lassign [dict get $rob_slots $macro_index] column level
  set y [on_track [expr {$::hge_top::rob_top - ($level + 1) * $rob_step}] $rob_pitch]
  if {$column eq "west"} {
    place_macro -macro_name $name -location [list $::hge_top::rob_west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $::hge_top::rob_east_x $y] -orientation R0 -exact
  }
  puts [format "floorplan: %s in the %s column, level %d, at y %.3f" $name $column $level $y]
}

foreach name [concat $slices $rob_macros] {
  [$block findInst $name] setPlacementStatus LOCKED
}

# keep-out: no cells
set keepout [list $::hge_top::keepout_left $::hge_top::keepout_bottom $::hge_top::keepout_right $::hge_top::keepout_top]
create_blockage -region $keepout

# Cut the rows from the west to the east reorder-buffer column at the height of the keep-out, so that no tap,
# endcap or filler lands in the keep-out or in the narrow gaps beside it, which carry the macros' pin routes.
set cut [list [expr {$::hge_top::rob_west_x + $::hge_top::rob_width}] $::hge_top::keepout_bottom \
  $::hge_top::rob_east_x $::hge_top::keepout_top]
lassign [lmap value $cut { expr {round($value * $dbu)} }] cut_x1 cut_y1 cut_x2 cut_y2
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_top [expr {$row_y + [$site getHeight]}]
  set row_right [expr {$row_x + [$row getSiteCount] * $site_width}]
  if {$row_top <= $cut_y1 || $row_y >= $cut_y2 || $row_right <= $cut_x1 || $row_x >= $cut_x2} continue
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($cut_x1 - $row_x) / $site_width}]
  set right_x [expr {$row_x + int(ceil(double($cut_x2 - $row_x) / $site_width)) * $site_width}]
  set east_sites [expr {($row_right - $right_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $east_sites $site_width
}

# keep-out: no routing on M1 to M4
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_dbu
}

report_spine_utilization
