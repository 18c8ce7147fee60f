level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
hge_top,01-floorplan-bring-up,placement,,,,,,,,throw-away netlist; PDN-0179 and DPL-0033 fixed in the grid and floorplan scripts
hge_top,02-first-placement,placement,55.5,0.0,-1.1,0,,1935.0,13729,estimate slice views; func and mbist slack +55.5 ps; capture and shift -268.7 ps on scan_ram_bypass
hge_slice,01-first-placement,placement,38.7,0.0,,,,,,repair estimate; 29 port registers beyond 20 um; smp_valid and tbl_valid unbuffered
hge_slice,02-port-reach,placement,45.8,0.0,,,,2399,14895,repair estimate; port registers fenced and pulled; floorplan check passes
hge_slice,03-constraints,placement,-9.6,-32.6,-10.7,,,2399,14895,func and mbist at SS by report_checks; four modes constrained; equivalent to the RTL
hge_top,03-spine-width,placement,157.9,0.0,3.4,4,,2181.5,16234,slice abstract 87.21 x 172.53 um; strip 13 to 14 um took overflow from 21 to 4 cells; func slack +157.9 ps
hge_top,04-scan-chains,placement,100.2,0.0,12.6,6,,2507.1,16762,12 chains of 314 to 315; func and mbist slack +100.2 ps; capture and shift -431.3 ps on scan_ram_bypass; early sign-off PARTIAL
