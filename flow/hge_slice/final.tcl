# Slice finish

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/report.tcl

# Fill the rows that cells left free
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN_NAME).v

# Bring the chain description up to the final layout. Repair resizes scan flops after the stitch and
# legalization moves the latches, so the cells and places that placement wrote are read again here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input [open $::env(SCAN_JSON)]
set lines [split [string trimright [read $input]] "\n"]
close $input
set output [open $::env(SCAN_FINAL_JSON) w]
set found 0
set resized 0
foreach line $lines {
    if {[regexp {^(\s*\{"name": ")((?:[^"\\]|\\.)*)(", "cell": ")([^"]*)(".*)$} $line -> head name middle master tail]} {
        set inst [$block findInst [string map {\\\\ \\ \\\" \"} $name]]
        if {$inst eq "NULL"} {
            error "final: scan cell $name is not in the layout"
        }
        incr found
        set final_master [[$inst getMaster] getName]
        if {$final_master ne $master} {
            incr resized
        }
        if {[string match {*"x": *} $tail]} {
            lassign [$inst getLocation] x y
            set place [format {"x": %.3f, "y": %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            regsub {"x": [-0-9.]+, "y": [-0-9.]+} $tail $place tail
        }
        set line "$head$name$middle$final_master$tail"
    }
    puts $output $line
}
close $output
if {$found == 0} {
    error "final: no scan cell found in $::env(SCAN_JSON)"
}
puts "final: chain description in $::env(SCAN_FINAL_JSON), $resized scan cells resized since the stitch"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
report_stage final
