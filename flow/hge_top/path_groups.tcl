# Top path groups

# Name the groups whose slack the speed grade follows
set ::path_groups {
    {slice_out     {get_cells u_slice*} {}}
    {slice_in      {} {get_cells u_slice*}}
    {reorder_read  {get_cells -filter "ref_name == fakeregfile_64x64" *} {}}
    {port_in       {all_inputs} {}}
    {port_out      {} {all_outputs}}
    {core_to_other {get_clocks core_clk} {get_clocks {fabric_clk tck}}}
    {other_to_core {get_clocks {fabric_clk tck}} {get_clocks core_clk}}
    {all           {} {}}
}
source [file join [file dirname [info script]] .. common path_groups.tcl]
