First route of the large slice
==============================

The placement of run 02 was taken through the clock tree, global and detailed route, the ECO stage and fill
with ``make PART=large THREADS=6 hge_slice-final hge_slice-gds hge_slice-views``. The GDS, the abstract and the
SS, TT and FF timing views (one session a corner) were written. The RTL is that of run 01.

Clock tree
----------

The bank clock step (``BANK_CLOCK_TARGETS``) holds each gated bank to an arrival taken from an earlier release.
The large slice has none, so the step was left out of this pass. The tree builder put the macros' clock pins
11 to 17 ps after the mean of the register clock pins at SS, and the bank reads fell from +43.3 ps at placement
to +2.3 ps on the built tree, before repair gave them back::

   cts: group bank_read     func_ss     2.3  func_ff   254.6
   cts_repair: group bank_read     func_ss    31.2  func_ff   269.6

The arrivals of the routed slice, read with sign-off's parasitics by ``make PART=large hge_slice-macro-inputs``,
are the targets for the step in the next pass. They are the same in func and mbist.

.. list-table:: Bank clock arrival against the mean of 2,742 register clock pins, ps
   :header-rows: 1

   * - bank
     - SS
     - FF
   * - 0
     - +10.9
     - +14.2
   * - 1
     - +16.7
     - +16.5
   * - 2
     - +16.4
     - +18.8
   * - 3
     - +16.9
     - +19.1
   * - 4
     - +11.6
     - +14.7
   * - 5
     - +16.8
     - +16.5
   * - 6
     - +17.0
     - +19.2
   * - 7
     - +17.1
     - +19.2

The worst setup slack into any macro input is +162.9 ps at SS (from the BIST engine), so an earlier bank clock
has room.

Route
-----

Global route left two edges of the first channel over by one track (run 02). Detailed route and the ECO stage
each ended with no router marker and no antenna violation. The ECO stage added 617 cells, most of them hold
buffers on the extracted wires.

.. list-table:: Flow's figures at SS and FF, ps
   :header-rows: 1

   * - stage
     - setup, func SS
     - setup, capture SS
     - hold, FF
     - bank reads, SS
     - cells
   * - placement
     - +40.5
     - +34.4
     - -10.2
     - +43.3
     - 19,332
   * - clock tree, repaired
     - +31.2
     - +33.4
     - +10.0
     - +31.2
     - 20,636
   * - global route, repaired
     - +35.6
     - +35.6
     - +10.5
     - +35.8
     - 21,565
   * - detailed route
     - +43.4
     - +43.4
     - +9.3
     - +59.8
     - 21,565
   * - ECO and final
     - +43.4
     - +43.4
     - +10.3
     - +59.8
     - 22,182

Sign-off timing
---------------

``signoff run signoff/hge_slice_large.toml --only slack,electrical -j 6 --out build/signoff/large_slice_timing``
passed both checks in every mode at SS and FF, with 5% OCV and the sign-off's own extraction::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   figures: period_ns=0.909 setup_slack_ns=0.048212 hold_slack_ns=0.009279

The path groups on the same parasitics (``make PART=large hge_slice-groups``) put the bank reads at +63.0 ps at SS
in func and mbist, against the target of +20 ps, and the return path into the corner register at +49.0 ps. In
capture the RAM bypass replaces the bank reads.

.. list-table:: Worst setup slack of each group at SS, sign-off parasitics, ps
   :header-rows: 1

   * - group
     - func
     - capture
     - mbist
   * - bank_read
     - +63.0
     - none
     - +63.0
   * - grant_select
     - +361.3
     - +361.3
     - +361.3
   * - return_corner
     - +49.0
     - +49.0
     - +49.0
   * - interp_sum
     - +48.2
     - +48.2
     - +48.2
   * - all
     - +48.2
     - +48.2
     - +48.2

Own checks
----------

On the final layout the chains are 233 to 234 flops (0.43% apart) with their lockup latches at most 2.0 um from
scan_out, SLVT cells are 19.15% of the cells, hold buffers 5.65% of the cell area, and 348 spare cells in 29
clusters are 1.59% of the logic cells, every logic cell within 18.6 um of one.

Not run in this pass: the whole sign-off (DRC, LVS, power and IR among its checks), the scan shift simulation,
MBIST on the netlist, equivalence of the placed netlist, and the large top, which has no floorplan yet.
