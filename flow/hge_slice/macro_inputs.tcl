# Slice macro inputs

# A bank's clock captures its address, its enables and the table load's write data, which the BIST engine drives in
# mbist, so each class is reported apart.
set ::macro_pin_classes {
    fakeram_256x64 {address {addr_in*} enables {ce_in we_in} write_data {wd_in*}}
}
source [file join [file dirname [info script]] .. common macro_inputs.tcl]
