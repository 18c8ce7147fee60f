# The top linked with four copies of the slice, and parasitics read onto each level

# Read one SPEF onto the top or onto a slice copy. Sign-off writes another divider where names hold a slash,
# so the reader takes the divider that the file declares and goes back to the slash afterwards.
proc read_level_spef {file instance} {
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $channel
    if {$divider ne "/"} {
        sta::set_path_divider $divider
    }
    if {$instance eq ""} {
        read_spef $file
    } else {
        read_spef -path $instance $file
    }
    if {$divider ne "/"} {
        sta::set_path_divider /
    }
}

# Load one corner's libraries, and link the top with four copies of the slice
proc link_flat {libraries slice_netlist top_netlist top tag} {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design $top
    puts "$tag linked [llength [get_cells -hierarchical *]] instances"
}
