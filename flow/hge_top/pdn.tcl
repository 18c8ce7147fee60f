# hge_top power grid

source $::env(HGE_TOP_GEOMETRY)

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# VDD and VSS straps alternate on M8 and M9, each rail repeating at the mesh pitch, and every bump column has a
# VDD strap half a pitch west of its centre, so each 16 um pad covers straps of its own net, whichever net it
# carries. The straps stay under the deck's 2 um width limit on M8 and M9. An offset places a strap's centre line.
set mesh_pitch $::hge_top::mesh_pitch
set mesh_width $::hge_top::mesh_width
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($::hge_top::bump_x - $mesh_pitch / 2, $mesh_pitch)}]

# core grid: rails and spine straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# core grid: M7 straps over the spine and down to the slices' M6 straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# core grid: M8 and M9 mesh under the bumps
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 cuts 0.34 um by 0.08 um, because the default array puts them closer than the deck allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# Space the V8 cuts 0.114 um apart, because the default array breaks the spacing rule of the merged GDS.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply straps meet the top's M7
define_pdn_grid -name slices -macro -cells {hge_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# reorder buffer: wide M5 straps across the macros' M4 rails, denser than the spine's, and extra M7 straps above
# them, because each macro draws about 8 mA from its own rails
define_pdn_grid -name reorder -macro -cells {fakeregfile_64x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid reorder -layer M5 -width 0.312 -spacing 0.768 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid reorder -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid reorder -layers {M4 M5}
add_pdn_connect -grid reorder -layers {M5 M6}
add_pdn_connect -grid reorder -layers {M6 M7} -cut_pitch {0.34 0.08}
