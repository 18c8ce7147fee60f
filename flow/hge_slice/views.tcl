# Slice views for the top

# Read one corner alone, so that its view gets its own clock-to-output times
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/sdc/func.sdc
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set design $::env(DESIGN_NAME)
write_spef $::env(VIEWS_DIR)/${design}_$::env(CORNER).spef
read_spef $::env(VIEWS_DIR)/${design}_$::env(CORNER).spef

# Timing view of this corner
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib
puts "views: ${design}_$corner.lib"

# Abstract, once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
    puts "views: $design.lef"
}
