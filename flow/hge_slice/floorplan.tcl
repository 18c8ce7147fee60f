# Slice floorplan

source $::env(FLOW_DIR)/read_design.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Outline from the synthesized area
source $::env(GEOMETRY_TCL)
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the banks by name order, two a row, pins towards the channel
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(BANK_MACRO)"] { get_full_name $cell }]]
if {[llength $banks] != [llength $bank_slots]} {
    error "floorplan: [llength $banks] banks for [llength $bank_slots] slots"
}
foreach slot $bank_slots {
    lassign $slot index x y orient
    set name [lindex $banks $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts "floorplan: bank $index $name at $x $y $orient"
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins on the spine edge
source $::env(FLOW_DIR)/pins.tcl

# Taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
