# Slice pin placement

# Samples and table load at the south end, results at the north end, the rest between
set edge $::env(PIN_EDGE)
set height [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
proc edge_span {low high} {
    upvar height height
    format "%.2f-%.2f" [expr {$low * $height}] [expr {$high * $height}]
}
set south_ports [get_ports {smp_valid smp_x* smp_y* smp_z* smp_slot* smp_credit tbl_valid tbl_addr* tbl_data*}]
set middle_ports [get_ports {core_clk core_rst cfg_* bist_* scan_*}]
set north_ports [get_ports {res_valid res_slot* res_data*}]
set_io_pin_constraint -pin_names $south_ports -region $edge:[edge_span 0.02 0.46]
set_io_pin_constraint -pin_names $middle_ports -region $edge:[edge_span 0.46 0.60]
set_io_pin_constraint -pin_names $north_ports -region $edge:[edge_span 0.60 0.98]

# Order the scan pins from south to north by chain, as the chains are cut into bands
set scan_order {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend scan_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [get_ports $scan_order] -group -order
set closed {}
foreach side {top bottom left right} {
    if {$side ne $edge} {
        lappend closed -exclude $side:*
    }
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$closed
