# Top macro inputs

# A reorder macro's write clock captures the write address, data, mask and enable, and its read clock the read
# address and enable.
set ::macro_pin_classes {
    fakeregfile_64x64 {read {raddr_in* ren_in} write {waddr_in* wdata_in* wmask_in* wen_in}}
}
source [file join [file dirname [info script]] .. common macro_inputs.tcl]
