First clean build of both levels
================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran from a clean clone of commit c406f4d, with
``build/`` empty. The slice signed off (see the slice's record "Clean build at c406f4d"). The top failed four
checks, each with a cause that the component runs of records 12 to 17 did not show.

Failing lines
-------------

::

    FAIL  slack   hold/func/FF -0.001347 ns (at least 0), scan_in[65] to u_router.beat_wait[1]$_DFFE_PP_/SI
    FAIL  ir      drop/VDD 2.4567 % (at most 2.1), 17.2 mV at clkbuf_6_0__f_core_clk (125.928, 234.09)
    FAIL  drc     gds/cells 4 cells differ between the GDS and the database: u_slice0 (hge_slice) is not at
                  its place in the GDS, u_slice2 (hge_slice) is not at its place in the GDS
    FAIL  lvs     gds/cells (as drc); the connections were not traced, since the cells differ
    PASS  levels  1 of 1 items passed
    PASS  goals   3 of 3 items passed

Diagnosis and fixes
-------------------

The outline goal of at most 84,501 um2 came with the lock after the layouts of run 17, whose die of
237.276 x 356.130 um is 84,501.10 um2. The top's channel was therefore taken one row under its largest
(9.72 um), for a die of 237.276 x 355.860 um (84,437.0 um2), which the goals check passed.

Hold. The one failing end is the chain head behind scan_in[65], in every mode at FF. The flow read it at
+4.7 ps, because it took the port reference register u_reorder.skid_entry[259] at 180.6 ps, where sign-off
took u_reorder.skid_entry[421] at 176.1 ps, and its slew at the SI pin was smaller. A new ECO stage
(``flow/hge_top/eco.tcl``) times the routed top on extracted wires and pads the hold ends under a 15 ps
margin before the final stage. On this layout it added 73 hold buffers, and ``--only slack`` then passed 84
of 84 items (``build/signoff/me_top_eco``).

IR drop. The shorter die moved the keep-out down with it, so its south edge fell 12 nm above a row boundary
(234.102 um). The row just under it read 17.2 mV of VDD drop, against about 6 mV elsewhere and 0.87% on VSS.
The keep-out's south edge is now snapped to the rows and set 0.2 um above one (234.290 um), as it stood in
run 17.

GDS. make reads the top's rules before the slice's views exist in a clean build, and the top's views path
fell back to a stand-in folder that nothing writes. The GDS merge then read no LEF for hge_slice, made it a
dummy macro and placed the mirrored west slices at x = 0 instead of 87.48 um, which DRC and LVS found as
cells out of place. The path is now fixed to the slice's views, and a merge that creates a dummy macro fails.
Every earlier top was built in a checkout where the views already existed, so none showed it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - clean build at c406f4d
   * - die
     - 237.276 x 356.130 um
     - 237.276 x 355.860 um
   * - setup / hold, worst
     - +147.7 / +9.9 ps
     - +105.8 / -1.6 ps
   * - IR VDD / VSS
     - 0.85% / 0.87%
     - 2.46% / 0.87%
   * - power at peak
     - 144 mW
     - 143.7 mW, with the slices' own figure
   * - cells, hold buffers
     - 16,193, 5.11%
     - 16,189, 4.99%

The top's power now counts each slice with the figure of the slice's own run on the same GDS (143.7 mW in
all), so the 31.5 mW that run 17 stated for each slice in ``signoff/hge_top.toml`` was taken out before this
build.

With the ECO stage and the keep-out back 0.2 um above a row boundary, ``signoff run signoff/hge_top.toml
--only ir,slack,electrical,routing -j 6 --out build/signoff/me_top_ko`` passed every item: IR 0.849% on VDD
and 0.868% on VSS (5.94 and 6.07 mV at the pin midpoints of u_slice2), setup +180.6 ps, hold +9.5 ps. The
final build from a clean clone is recorded separately.
