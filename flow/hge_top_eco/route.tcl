# hge_top revision 2 on the routed 1.1 top

set ::clock_tree_built 1
source $::env(TOP_FLOW)/scenes.tcl
source $::env(TOP_FLOW)/report.tcl
set block [ord::get_db_block]

# Find a cell or net by its name, with or without the escapes of its brackets
proc find_object {kind name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped] {
        set object [$::block find$kind $candidate]
        if {$object != "NULL"} {
            return $object
        }
    }
    error "eco: no [string tolower $kind] $name in the layout"
}

# Open the incremental route before the edits, so that it sees what they change
if {[info exists ::env(ECO_START_TCL)]} {
    source $::env(HGE_ROOT)/$::env(ECO_START_TCL)
} else {
    global_route -start_incremental
}

# Apply the patch: new nets, and pins moved onto their nets
set edits [open $::env(ECO_EDITS)]
set count 0
set changed [dict create]
foreach line [split [read $edits] "\n"] {
    if {$line eq ""} continue
    lassign $line action first pin net
    switch $action {
        net {
            odb::dbNet_create $block $first
        }
        connect {
            set inst [find_object Inst $first]
            set iterm [$inst findITerm $pin]
            if {$iterm == "NULL"} {
                error "eco: $first has no pin $pin"
            }

            # Lift dont_touch of a spare and its tie net only while the pin moves
            set objects [list $inst [find_object Net $net]]
            if {[$iterm getNet] != "NULL"} {
                lappend objects [$iterm getNet]
            }
            set kept [lmap object $objects {$object isDoNotTouch}]
            foreach object $objects {
                $object setDoNotTouch 0
            }
            $iterm disconnect
            $iterm connect [lindex $objects 1]
            foreach object [lrange $objects 1 end] {
                dict set changed [$object getName] 1
            }
            foreach object $objects state $kept {
                $object setDoNotTouch $state
            }
            incr count
        }
        default {
            error "eco: cannot read '$line'"
        }
    }
}
close $edits
puts "eco: $count pins moved"

puts "eco: [dict size $changed] nets changed"

# Route the changed nets, by the hook where the router keeps the unchanged parts of their wires, else afresh
if {[info exists ::env(ECO_ROUTE_TCL)]} {
    source $::env(HGE_ROOT)/$::env(ECO_ROUTE_TCL)
} else {
    foreach name [dict keys $changed] {
        set wire [[find_object Net $name] getWire]
        if {$wire != "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
set markers [route_and_count $::env(REPORTS_DIR)/eco_drc.rpt $::env(REPORTS_DIR)/eco_antenna.rpt]
puts "eco: $markers router markers"
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(ECO_FINAL)/hge_top.def
write_verilog $::env(ECO_FINAL)/hge_top.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage eco
