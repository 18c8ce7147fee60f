# Picture of the placed slice

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def
save_image -resolution 0.25 $::env(IMAGE)
