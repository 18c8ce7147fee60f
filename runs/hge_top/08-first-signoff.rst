First sign-off of the top
=========================

The routed top with its GDS merged from the slices' GDS went through a whole sign-off run. An earlier whole
run on the layout before the last two changes was stopped once its first results were in, because they had
already asked for both changes.

First run
---------

Three items failed that the configuration or the flow could mend::

    fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[10], ...
    fail unlisted/func: 94 crossings with no [[crossing]] entry: u_control.u_ahb.request (fabric_clk) to u_control.u_cfg.u_request_sync.stage (core_clk), ...
    fail crossings/func: core_clk to fabric_clk: no bound on the paths to u_control.u_ahb.ahb_hrdata[12]$_DFFE_PP_/SI

The slave reads only htrans[1] and the LEVEL_CFG fields of hwdata, so those 24 bits are now listed as unread,
with that reason. The crossings are the AHB request handshake, the MBIST start and status, the RAM bypass and
the read data, now listed as synchronizers, qualified data and the static fail bits. The unbounded crossing
was the false path described in "Common stitch on the top", since replaced by a lockup latch at the chain's head.

IR drop
-------

The first run measured the drop with the bumps as sources::

    fail drop/VDD: 8.354 % (at most 2.1), 58.5 mV at u_reorder.g_ram[0].u_ram.u_ram (93.82, 284.544)
    fail drop/VSS: 8.7466 % (at most 2.1), 61.2 mV at u_reorder.g_ram[6].u_ram.u_ram (143.456, 340.8)

Each fakeregfile_64x64 draws 5.5 mW by its Liberty clock energy, so the eight macros put 44 of the top's
49 mW into two columns of 8.4 x 112 um. Sign-off takes 0.4 ohm a square on M8 and M9 and 6 to 12 ohm a cut on
the vias above M3, so the mesh of one 1.6 um strap a rail every 12.5 um carried most of the drop. The deck
allows M8 and M9 no wider than 2 um, so the mesh now has 1.9 um straps with each rail every 6.25 um, the
bump sources lie on every strap of their net under the pad, and the reorder-buffer grid has M5 straps of
0.312 um instead of 0.12 um.

.. list-table::
   :header-rows: 1

   * - mesh
     - drop/VDD
     - drop/VSS
     - spine cell beside the west column
   * - 1.6 um straps, each rail every 12.5 um
     - 8.35%
     - 8.75%
     - 34 mV
   * - 1.9 um straps, each rail every 6.25 um
     - 6.14%
     - 5.70%
     - 20 mV

About half of the drop that is left lies between the bumps and the columns, and half inside a column. The
slices counted 0 mW here, because their own run gives no power yet, so the figure will rise once it does.
The drop stays a listed miss.

Result
------

The last layout gave SIGNOFF FAIL, with 24 checks passing. Timing, clocks, electrical, routing, DRC (as a stock
block, 0 markers beyond the stock rules) and the bench passed::

    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  lvs          6 of 7 items passed
        fail wells: 1876 n-wells reach no tap (fill every row): 203.013,337.75 um, ...
    FAIL  gatesim      0 of 24 items passed
    FAIL  levels       0 of 1 items passed
    ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (SS)
     - +118.3 ps
   * - hold slack, worst mode and corner (FF)
     - +5.1 ps
   * - core_clk latency at SS, skew, port skew
     - 310 ps, 25.8 ps, 13.3 ps
   * - clock slew at the register pins, worst
     - 30.6 ps
   * - placed cells, cell area
     - 22,823, 3,044.6 um2
   * - hold buffers, SLVT cells
     - 5.57% of cell area, 0%
   * - router and DRC markers
     - 0 and 0
   * - IR drop, VDD and VSS
     - 6.14% and 5.70%
   * - power at TT, of it in macros
     - 49.0 mW, 44.2 mW

The wells that fail lie inside the slices, which pass wells in their own run on the same GDS. The gate-level
runs stop at 0.5 ns, before the synchronous reset has cleared feat_valid, as in the slice's own run. levels
waits for the slice's run, and record for a run with --record. Each of these, the drop and the open
mutants, is listed as pending.

Not checked
-----------

The drop counts the slices at 0 mW. The DRC deck ran on 173 of the die's 864 windows. Flat timing across both
levels was not run, so the paths inside the slices rest on their Liberty views.
