# Hand-off views of one corner

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set view ${design}_[string tolower $corner]

# Read one corner alone, because a second corner in the session would give the fast view the slow clock-to-output
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "handoff_views: the database holds [$block getName], not $design"
}

# Time the routed layout with the model's constraints
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
source $::env(SET_RC_TCL)

# Extract and read back this corner's parasitics
set spef $out/$view.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "handoff_views: $spef"

# Write the timing model
write_timing_model -library_name $view $out/$view.lib
puts "handoff_views: $out/$view.lib"

# Write the abstract and the netlists once, from the slow corner's session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "handoff_views: $out/$design.lef"

    # Netlist with every cell, then without the cells that carry no logic
    write_verilog $out/${design}_physical.v
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $::env(HANDOFF_PHYSICAL_CELLS) {
                if {[string match $pattern [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $physical} {
            incr removed
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    puts "handoff_views: $out/${design}_physical.v with every cell, $out/$design.v without $removed fill, tap and decap cells"
}
