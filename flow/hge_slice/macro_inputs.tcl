# Slice macro inputs

# A bank's clock captures its address, its enables and the table load's write data, which the BIST engine drives in
# mbist, so each class is reported apart.
set bank_master [get_property [lindex [get_cells -filter "is_memory == 1" *] 0] ref_name]
set ::macro_pin_classes [list $bank_master {address {addr_in*} enables {ce_in we_in} write_data {wd_in*}}]
# Each source of the banks' inputs is reported on its own: the BIST engine, which drives all eight banks in mbist,
# the scheduler's grants and addresses, and the table load's write data register.
set ::macro_input_sources {
    bist {get_cells bist.*}
    scheduler {get_cells scheduler.*}
    table_load {get_cells write_data*}
}
source [file join [file dirname [info script]] .. common macro_inputs.tcl]
