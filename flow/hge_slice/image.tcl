# Slice picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.25 $::env(IMAGE)

# Draw the spare clusters alone when asked
if {[info exists ::env(SPARES_IMAGE)]} {
    source [file dirname $::env(FLOW_DIR)]/common/spares_image.tcl
}
