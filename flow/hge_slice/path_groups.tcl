# Slice path groups

# Name the groups whose slack the speed grade follows
set ::path_groups {
    {bank_read     {get_cells -filter "is_memory == 1" *} {}}
    {grant_select  {get_cells scheduler.*} {get_cells {scheduler.* return_path.access_*}}}
    {return_corner {get_cells return_path.*} {get_cells interp.*}}
    {interp_sum    {get_cells interp.*} {get_cells {interp.* result.*}}}
    {port_in       {all_inputs} {}}
    {port_out      {} {all_outputs}}
    {all           {} {}}
}
source [file join [file dirname [info script]] .. common path_groups.tcl]
