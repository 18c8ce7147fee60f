# Path groups in one mode and corner

# Read the corner's libraries, the layout and its extracted parasitics
foreach lef $::env(GROUP_LEFS) {
    read_lef $lef
}
foreach lib $::env(GROUP_LIBS) {
    read_liberty $lib
}
read_def $::env(GROUP_DEF)
read_spef $::env(GROUP_SPEF)

# Time the mode with the tree as built
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
source $::env(GROUP_FILE)
report_path_groups $::env(GROUP_STAGE)

# Print the macro clock arrivals where the group file reports them
if {[llength [info procs report_macro_clocks]] > 0} {
    report_macro_clocks $::env(GROUP_STAGE)
}
