# hge_top power grid

source $::env(HGE_TOP_GEOMETRY)
source $::env(HGE_TOP_STRAPS)

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the midpoint of a supply pin's shapes along x, in um from the instance's origin
proc pin_midpoint {inst pin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$inst findITerm $pin] getBBox]
  set origin [[$inst getBBox] xMin]
  return [expr {(([$box xMin] + [$box xMax]) / 2.0 - $origin) / $units}]
}

# Find the supply pin midpoints of the slices, from the die's origin, and of the reorder macros
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice_midpoints {}
set reorder_midpoint ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(HGE_SLICE_NAME)} {
    lappend slice_midpoints [expr {[[$inst getBBox] xMin] / double($units) + [pin_midpoint $inst VDD]}]
  } elseif {$master eq "fakeregfile_64x64" && $reorder_midpoint eq ""} {
    set reorder_midpoint [pin_midpoint $inst VDD]
  }
}
set slice_midpoints [lsort -real $slice_midpoints]
puts "floorplan: slice supply pins centred at x [join [lsort -unique -real $slice_midpoints] { and }] um"

# core grid: rails and spine straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The drop analysis feeds a block's current in at the midpoint of each of its supply pins, so a VDD and a VSS
# M7 strap stand 0.4 um either side of the slices' pin midpoint. The pair repeats at a pitch that puts one pair
# on the midpoint of the west and one on that of the east slices.
set m7_pair_gap 0.8
set west_midpoint [lindex $slice_midpoints 0]
set east_midpoint [lindex $slice_midpoints end]
set m7_pairs [expr {round(($east_midpoint - $west_midpoint) / 10.8)}]
set m7_pitch [expr {round(($east_midpoint - $west_midpoint) / $m7_pairs * 1000) / 1000.0}]
set m7_offset [expr {fmod($west_midpoint - $m7_pair_gap / 2, $m7_pitch)}]
puts "floorplan: M7 pairs every $m7_pitch um from $m7_offset um"
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pair_gap - 0.544}] -pitch $m7_pitch \
  -offset $m7_offset

# core grid: M8 and M9 straps counted from the bump sites, 17 to a bump pitch, so that every pad covers two or
# three straps of its own net. The straps stay under the deck's 2 um width limit.
set mesh_width $::hge_top::mesh_width
set mesh_spacing [expr {$::hge_top::mesh_net_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $::hge_top::mesh_net_pitch \
  -offset $::hge_top::m8_offset -starts_with $::hge_top::m8_first
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $::hge_top::mesh_net_pitch \
  -offset $::hge_top::m9_offset -starts_with $::hge_top::m9_first

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts 78 nm by 80 nm, because the default array puts them closer than the deck allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# Space the V8 cuts 0.114 um apart, because the default array breaks the spacing rule of the merged GDS.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply straps meet the top's M7
define_pdn_grid -name slices -macro -cells [list $::env(HGE_SLICE_NAME)] -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.08}

# Reorder buffer: M5 straps across the macros' M4 rails, denser than the spine's, with a VDD and a VSS strap
# either side of the rails' midpoint, where the drop analysis feeds each macro's current. M7 straps above them
# join the mesh on M8 directly. Without that connection a macro's current ran along the spine's M6 to the next
# M7 strap of the core grid.
set reorder_gap 0.144
set reorder_offset [expr {fmod($reorder_midpoint - $reorder_gap / 2 - 0.156, 2.16)}]
define_pdn_grid -name reorder -macro -cells {fakeregfile_64x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
  -starts_with POWER
add_pdn_stripe -grid reorder -layer M5 -width 0.312 -spacing $reorder_gap -pitch 2.16 -offset $reorder_offset
add_pdn_stripe -grid reorder -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid reorder -layers {M4 M5}
add_pdn_connect -grid reorder -layers {M5 M6}
add_pdn_connect -grid reorder -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid reorder -layers {M7 M8}
