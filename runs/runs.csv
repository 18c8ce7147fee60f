level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
hge_top,01-floorplan-bring-up,placement,,,,,,,,throw-away netlist; PDN-0179 and DPL-0033 fixed in the grid and floorplan scripts
hge_top,02-first-placement,placement,55.5,0.0,-1.1,0,,1935.0,13729,estimate slice views; func and mbist slack +55.5 ps; capture and shift -268.7 ps on scan_ram_bypass
hge_slice,01-first-placement,placement,38.7,0.0,,,,,,repair estimate; 29 port registers beyond 20 um; smp_valid and tbl_valid unbuffered
hge_slice,02-port-reach,placement,45.8,0.0,,,,2399,14895,repair estimate; port registers fenced and pulled; floorplan check passes
hge_slice,03-constraints,placement,-9.6,-32.6,-10.7,,,2399,14895,func and mbist at SS by report_checks; four modes constrained; equivalent to the RTL
hge_top,03-spine-width,placement,157.9,0.0,3.4,4,,2181.5,16234,slice abstract 87.21 x 172.53 um; strip 13 to 14 um took overflow from 21 to 4 cells; func slack +157.9 ps
hge_top,04-scan-chains,placement,100.2,0.0,12.6,6,,2507.1,16762,12 chains of 314 to 315; func and mbist slack +100.2 ps; capture and shift -431.3 ps on scan_ram_bypass; early sign-off PARTIAL
hge_slice,04-bank-tracks,detailed route,,,,0,,,,834 bank pins off the M4 tracks stopped the router (DRT-0073); banks snapped to 48 nm
hge_slice,05-first-route,routed,39.0,0.0,12.2,0,0,2523.8,16442,flow extraction at SS and FF; hold buffers 5.48%; SLVT 9.85%; tree skew 22.4 ps
hge_slice,06-first-signoff,signoff,47.2,0.0,8.1,0,0,2523.8,16442,SIGNOFF FAIL; scan_out without port buffers fixed; gatesim coverage mutants record open; IR 0.288%
hge_slice,07-second-signoff,signoff,53.5,0.0,6.1,0,0,2525.7,16500,SIGNOFF FAIL on coverage mutants gatesim (bench); all layout checks pass; IR 0.259%; recorded
hge_slice,08-denser-m5-grid,routed,16.3,0.0,11.3,0,0,2603.0,17470,M5 straps at 2.7 um; hold buffers 7.90%; not taken
hge_top,05-common-stitch,cts,-3473.6,-3473.6,10.0,,,2492.3,16449,common stitch with chain description; 12 chains of 314 to 315 (0.32%); check_scan and 76-chain shift PASS; scan_in to a fabric_clk chain head misses the crossing bound
hge_top,06-clock-trees,cts,118.9,0.0,10.0,,,2560.3,17031,six scenes; trees balanced to the slices' 165 ps insertion; core_clk registers within 16 ps by the tree; head lockup latch and scan_out buffers added
hge_top,07-routing,route,118.2,0.0,7.2,0,0,3044.6,22823,pins on track; reorder columns 2.16 um clear of the slices; die 237.276 x 356.130 um; 5000 buffers over the slices at global route
hge_top,08-first-signoff,signoff,118.3,0.0,5.1,0,0,3044.6,22823,SIGNOFF FAIL; slack clocks drc routing pass; IR 6.14% against 2.1%; lvs wells in the slices; gatesim at 0.5 ns; levels and record open
hge_slice,09-common-stitch,routed,34.3,0.0,12.4,,0,2534.7,16454,common stitch with chain description; 16 chains of 196 to 197 (0.51%); end latches within 1.6 um; scan check and shift PASS; 394 cycles load and unload
hge_slice,10-peak-window-signoff,signoff,40.8,0.0,12.2,,0,2534.7,16454,SIGNOFF FAIL on ir and record; power at the full-rate phase 31.5 mW; IR 0.424% VSS and 0.316% VDD over 0.3%; bench checks pass
hge_top,09-second-signoff,signoff,118.3,0.0,5.1,0,0,3044.6,22823,gatesim passes; IR 6.27% VDD and 5.79% VSS against 2.1%; lvs wells in the slices; recorded
hge_top,10-flat-timing,routed,40.8,0.0,5.2,,,,,flat with four slices in 4 modes at SS and FF; capture -953.0 ps at SS and -45.1 ps at FF until the slice's RAM-bypass case analysis was carried; all 8 sessions pass
hge_top,11-exception-assertions,simulation,,,,,,,,multicycle and RAM-bypass assertions bound at both levels; 12 bench runs and both scan shift simulations with no miss; scan ports checked only in shift; each bad input fails on its own assertion
hge_top,14-handoff-chains,handoff,,,,,,,,chain files traced from the final netlists; 76 chains of 196 to 315 with 78 lockup latches and the chain-69 head latch; shift PASS in 630 cycles; MBIST PASS through TAP and AHB
hge_slice,11-handoff-constraints,handoff,,,,,,,,hand-off SDCs with the reference register's early and late arrival written in; all 12 of the slice time inputs as committed within 0.01 ps and outputs up to 14.6 ps tighter; the mean alone was 15.6 ps looser
hge_top,13-lvs-wells,signoff,,,,,,,,lvs alone on hand merges; 1880 n-wells in the slices untapped because the top places TAPCELL_ASAP7_75t_L and the slice TAPCELL_ASAP7_75t_R; 0 with the top's taps on the slice's master
hge_slice,12-channel-straps,signoff,22.7,0.0,9.4,,0,2529.5,16570,M5 straps at half pitch over the logic channel only; IR 0.233% VSS and 0.219% VDD within 0.3%; layout decks and timing checks pass; setup 18 ps below run 10; hold buffers 5.44%; SLVT 7.40%
hge_slice,13-bench-mutants,bench,,,,,,,,bench coverage mutants PASS; mutants 27 of 30 and 20 of 20 with the RAM-bypass MBIST run; lines 100% branches 98.6%; throughput 99.2% latency 20 cycles; 12 runs 8.1 s
hge_top,15-bench-mutants,bench,,,,,,,,bench coverage mutants PASS; mutants 26 of 30 and 18 of 20 with every survivor argued equivalent at the ports; lines 99.3% branches 98.7% with the TAP pause scans; throughput 99.2% latency 20 cycles
hge_top,12-repair-over-slices,global route,136.4,0.0,10.0,0,,2620.1,17815,crosstalk repair off on the run 09 clock-tree database; 5027 buffers in 4769 nets over the slices gone; 22823 to 17815 cells; setup +41 ps; hold buffers 6.71%
hge_top,16-gated-reorder-clocks,global route,126.8,0.0,7.3,0,,2507.3,16552,SDC read again after the trees took a RAM-bypass register as port reference; repair in a session of its own; hold repair of missing ends at 15 ps; hold buffers 12.10% to 6.31%
hge_top,17-peak-grid,signoff,147.7,0.0,9.9,0,0,2479.1,16193,power at the full-rate phase 144 mW; IR 0.85% VDD and 0.87% VSS at the slice pins; reorder M7 joined to M8; slack electrical routing pass; hold buffers 5.11%
hge_top,18-first-clean-build,signoff,105.8,0.0,-1.6,0,0,2492.5,16189,SIGNOFF FAIL on slack (scan_in[65] hold at FF -1.6 ps) ir (VDD 2.46% under the keep-out) drc and lvs (mirrored slices placed as dummy macros); die one row shorter passes goals
hge_slice,14-clean-build,signoff,22.7,0.0,9.4,,0,2529.5,16570,SIGNOFF PASS from a clean clone of c406f4d; IR 0.233%; power 31.45 mW; mutants 27 of 30
hge_slice,15-release-build,signoff,22.7,0.0,9.4,,0,2529.5,16570,SIGNOFF PASS from a clean clone of 855b015 in make signoff and in the release run (29 passed with record); IR 0.233%; 31.45 mW; SLVT 7.40%; hold buffers 5.44%; mutants 27 of 30
hge_top,19-release-build,signoff,180.6,0.0,9.5,0,0,2502.5,16418,SIGNOFF PASS from a clean clone of 855b015 in make signoff; IR 0.849% VDD 0.868% VSS; 143.6 mW; hold buffers 5.89%; LVS wells 0; own checks flat timing IR sum scan MBIST pass
hge_slice,16-spare-cells,signoff,25.2,0.0,9.4,,,2562.6,16869,19 then 23 spare clusters; first layout left spare flop clocks open (structure); share 1.37% at final before planning for growth; a hold buffer 27.5 um from a spare and latches within 5 um before the cover of nearby free sites and the latch margin
hge_top,20-spare-cells,signoff,167.8,0.0,12.7,0,,2557.4,16933,32 then 35 and 40 spare clusters; repair buffers 21.0 and 27.2 um from a spare in the west channel and the head latch near cluster 25 before the head latch moved to placement and the cover of nearby free sites
hge_top,21-mbist-faults,bench,,,,,,,,MBIST fault runs on the RTL (seeds 13 and 14) and the netlist faults case read the exact fail vectors through the TAP and AHB; slice mutants 1 and 17 caught by hand; they survive sign-off's draw
hge_slice,17-release-1.1,signoff,34.1,0.0,9.5,,0,2566.2,16762,SIGNOFF PASS in make release from a fresh clone of 560e4dc; IR 0.185%; 31.53 mW; SLVT 10.72%; hold buffers 5.37%; 276 spares in 23 clusters 1.67% 19.0 um; mutants 27 of 30
hge_top,22-release-1.1,signoff,166.6,0.0,13.7,0,0,2566.3,17026,SIGNOFF PASS in make release from a fresh clone of 560e4dc; IR 0.851% VDD 0.870% VSS; 144.0 mW; hold buffers 6.25%; 456 spares in 38 clusters 2.75% 19.0 um; own checks pass; manifests name 560e4dc
hge_top,23-revision-2,signoff,166.6,0.0,13.7,0,0,2566.3,17026,revision 2 by six spare cells on the routed 1.1 top; SIGNOFF PASS 30 checks; 0 cells added moved or removed; 26 nets rerouted; masks M2 to M5 and V1 to V5; own checks pass
hge_slice,18-speed-grade,signoff,33.8,0.0,11.5,,0,2596.7,17025,third layout at 0.909 ns; every check passes but record against the 1.0 GHz figures; IR 0.216%; 34.74 mW; SLVT 8.93%; groups meet their targets after synthesis at the new period
hge_top,24-speed-grade,signoff,92.6,0.0,14.4,0,0,2531.7,16685,second layout at 0.909 ns with the pins of release 1.2; 158.18 mW; crossings and constrained fail on slice scan_out[12] with no timing arc; levels and record fail
hge_slice,19-release-2.0,signoff,28.9,0.0,7.2,,0,2583.0,16780,SIGNOFF PASS at 1.1 GHz in make release from a fresh clone of 8419b39; IR 0.204%; 34.68 mW; SLVT 9.89%; hold buffers 4.89%; 276 spares in 23 clusters 1.67% 18.3 um; mutants 27 of 30
hge_top,25-release-2.0,signoff,82.7,0.0,11.8,0,0,2510.2,16415,SIGNOFF PASS at 1.1 GHz in make release from a fresh clone of 8419b39; IR 0.935% VDD 0.957% VSS; 158.1 mW; hold buffers 5.23%; 336 spares in 28 clusters 2.09% 19.1 um; flat +28.5/+10.3 ps; own checks pass at 3fcdb60; LEF equal to 1.2's
hge_slice,21-release-2.0-one-commit,signoff,28.9,0.0,7.2,,0,2583.0,16780,make release from start to end in a fresh clone of 7dac922; SIGNOFF PASS 27 and release 28; layouts equal to the build of 8419b39 but GDS time stamps; own checks pass
hge_top,26-release-2.0-one-commit,signoff,82.7,0.0,11.8,0,0,2510.2,16415,make release from start to end in a fresh clone of 7dac922; SIGNOFF PASS 28 and release 29; layouts equal to the build of 8419b39 but GDS time stamps; own checks pass
hge_top,27-idle-power-2.0,idle power,,,,,,,,release 2.0's final layouts at 7dac922: idle 110.92 mW at TT against 20 mW (FAIL as it must); banks 94.70 registers 6.08 clock 4.90 macro leakage 5.16 mW; placed variant 109.66 mW
hge_slice,22-bank-clock-gates,route,35.6,0.0,32.5,0,0,2591.9,16970,bank clock gates: idle at placement 109.66 to 14.51 mW; bank reads +26.6 ps with the tree as built and +32.9 ps with late gates moved up; repair after the tree in its own session (8.27% to 5.95% hold buffers); setup margin 20 ps gives bank reads +52.5 ps; peak 34.31 mW
hge_top,28-spare-cover,placement,,,,,,,,trades of three spare clusters for two: 2.0's top placement 28 to 26 clusters; 2.1's top 26 clusters with no further trade; slice 22 share-bound
hge_top,29-register-gates,placement,,,,,,,,register group gates: idle registers at placement 1.2 to 0.75 mW a slice and 1.60 to 0.33 mW in the top; 14.51 to 12.39 mW with 2.0's top; bench passes; no new mutant survivor
hge_slice,23-release-2.1,signoff,40.3,0.0,11.9,,0,2591.9,16970,SIGNOFF PASS at 1.1 GHz in make release from a fresh clone of 70f4a35; peak 34.31 mW; IR 0.238%; SLVT 11.19%; hold buffers 6.02%; 264 spares in 22 clusters 1.58% 18.9 um; bank reads +54.2 ps; mutants 28 of 30 and 20 of 20
hge_top,30-release-2.1,signoff,82.2,0.0,12.8,0,0,2550.7,16653,SIGNOFF PASS at 1.1 GHz in make release from a fresh clone of 70f4a35; idle 11.68 mW; peak 155.68 mW; IR 0.926% VDD 0.946% VSS; hold buffers 5.67%; 312 spares in 26 clusters 1.91% 19.0 um; flat +40.3/+11.5 ps; own checks pass
hge_top,31-spare-cover-search,placement,,,,,,,,local search outside the flow on release 2.1's placement: 25 spare clusters where the flow keeps 26; not placed or routed
hge_slice_large,01-first-placement,placement,38.3,0.0,,4,,2936.9,19313,outline 113.778 x 227.610 um core from 17401 cells at 54%; bank reads +44.0 ps; floorplan check holds every bank pin to its M4 track; early sign-off 5 checks passed
hge_slice_large,02-channel-tracks,global route,35.6,0.0,10.5,2,,3175.3,21565,channel M5 straps off in the large part: overflowed edges 5 to 2; wider channels and a placement density of 0.5 tried and dropped
hge_slice_large,03-first-route,signoff,48.2,0.0,9.3,2,0,3224.0,22182,slack and electrical PASS at 0.909 ns; bank reads +63.0 ps; bank clock step off; GDS and SS TT FF views written
hge_slice_large,04-channel-grid,signoff,50.9,0.0,12.3,1,0,,,M5 pairs shifted onto the channel rows and added over each bank column: IR 0.807/0.693% to 0.320/0.382% against 0.3%; bank reads +56.6 ps
hge_slice_large,05-first-signoff,signoff,48.2,0.0,9.3,2,0,3224.0,22182,first whole sign-off of 09647ed's layout: 26 passed; ir 0.807% VDD 0.693% VSS; record had no row; 55.85 mW
hge_top_large,01-first-placement,placement,,,,0,,,,scratch abstract of the placed slice; func -91.5 ps on the sample handshake; setup repair before legalization added
hge_top_large,02-first-full-pass,signoff,50.0,0.0,13.9,0,0,2578,17222,slack and electrical PASS on the routed slice's views; pins placed anew by side; spares 36 clusters 2.99%
hge_slice_large,06-first-full-pass,signoff,50.9,0.0,12.3,,0,3208.0,22166,make signoff of the large part: SIGNOFF OPEN 27 passed; ir 0.320% VDD 0.382% VSS open; 55.80 mW; bank reads +59.5 ps; spare reach 22.4 um over 20; SLVT 18.20%; hold buffers 6.45%
hge_top_large,04-first-full-pass-signoff,signoff,70.2,0.0,11.3,0,0,2603.9,17293,make signoff of the large part in 2 h 07 min: SIGNOFF OPEN 28 passed; levels open; 241.69 mW; IR 1.045% and 1.428% with the slice; flat +46.5/+11.3 ps; idle 12.57 mW; own checks pass but the slice's spares
hge_slice_large,07-halo-and-north-straps,signoff,47.5,0.0,10.8,5,0,3198.8,21896,M5 pairs in the halos beside the channels and a north VDD M6 strap; SIGNOFF PASS 28 passed; IR 0.228% VDD 0.241% VSS; 55.72 mW; bank reads +61.1 ps; spare reach 18.5 um
hge_top,33-tap-status-and-ready-reset,signoff,61.6,0.0,14.5,0,0,2559.2,16905,TAP fail register and ready reset mends laid out; SIGNOFF PASS 29 passed at 5ff7ea4; 155.76 mW; idle 11.63 mW; IR 0.947%; flat +40.3/+11.9 ps; own checks pass; pins equal release 1.2
hge_top_large,05-tap-status-and-ready-reset,signoff,22.7,0.0,13.2,0,0,2625.1,17654,same mends on the new slice grid; SIGNOFF PASS 29 passed at 5ff7ea4; 241.39 mW against 246.5; idle 12.59 mW; IR 1.025% and 1.266% with the slice; flat +22.8/+10.8 ps; own checks pass
hge_top,34-tap-status-handshake,signoff,87.8,0.0,14.0,0,0,2607.4,16983,TAP status taken by a poll and reply handshake; SIGNOFF PASS 29 passed at d52fe5b; 155.90 mW; idle 11.72 mW; IR 0.947%; flat +40.3/+11.8 ps; own checks pass but the LANES builds timed out beside the large part's run
hge_top_large,06-tap-status-handshake,signoff,59.4,0.0,9.6,0,0,2645.5,17676,same handshake; SIGNOFF PASS 29 passed at d52fe5b; 241.51 mW against 246.5; idle 12.66 mW; IR 1.025% and 1.266% with the slice; flat +47.5/+9.5 ps; own checks pass
hge_top,35-tap-status-synchronizers,signoff,71.5,0.0,11.2,0,0,2572.5,17054,TAP running and done synchronized again with the done synchronizer cleared at each start; SIGNOFF PASS 29 passed at 15a412d; 155.74 mW; idle 11.59 mW; IR 0.947%; flat +40.3/+8.6 ps; own checks pass, LANES builds included; pins equal release 1.2
hge_top_large,07-tap-status-synchronizers,signoff,38.8,0.0,13.6,0,0,2651.0,17867,same mend; SIGNOFF PASS 29 passed at 15a412d; 241.35 mW against 246.5; idle 12.54 mW; IR 1.025% and 1.266% with the slice; flat +47.5/+10.8 ps; own checks pass
hge_top,36-tap-reset-done-clear,signoff,79.6,0.0,13.0,0,0,2586.5,16903,done synchronizer also cleared in Test-Logic-Reset; SIGNOFF PASS 29 passed at d6a78fe; 155.98 mW; idle 11.80 mW; IR 0.947%; flat +40.3/+11.9 ps; own checks pass; pins equal release 1.2
hge_top_large,08-tap-reset-done-clear,signoff,59.5,0.0,10.6,0,0,2606.1,17367,same mend; SIGNOFF PASS 29 passed at d6a78fe; 241.45 mW against 246.5; idle 12.67 mW; IR 1.025% and 1.266% with the slice; flat +47.5/+6.8 ps; own checks pass
