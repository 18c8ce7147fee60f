# Slice views for the top

source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEWS_DIR)/sdc/func.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Timing view of this corner
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name hge_slice_$corner $::env(VIEWS_DIR)/hge_slice_$corner.lib
puts "views: hge_slice_$corner.lib"

# Abstract, once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/hge_slice.lef
    puts "views: hge_slice.lef"
}
