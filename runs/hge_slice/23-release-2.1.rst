Release 2.1 of the slice
========================

Release 2.1 is the 1.1 GHz slice with its table banks' clocks and more register groups gated.
It was built by ``make release THREADS=8 SIGNOFF_JOBS=12`` in a fresh clone of commit 70f4a35
with ``build/`` empty. A run of the same steps in the working checkout had made the same final
DEF and netlist byte for byte, and the figures below are the same in both.

Sign-off
--------

::

  SIGNOFF PASS hge_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=34.311 period_ns=0.909 setup_slack_ns=0.040328 hold_slack_ns=0.011855 ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup / hold slack, worst of four modes at SS and FF
     - +28.9 / +7.2 ps
     - +40.3 / +11.9 ps
   * - bank reads at SS, func and mbist
     - +38.3 ps
     - +54.2 ps
   * - worst setup / hold slack into any bank input
     - +269.2 ps SS / +20.6 ps FF
     - +280.8 ps SS / +20.0 ps FF
   * - peak power over the full-rate phase, TT
     - 34.68 mW
     - 34.31 mW, goal at most 34.85 mW
   * - clock network / sequential / combinational at peak
     - 1.47 / 3.86 / 4.50 mW
     - 1.35 / 3.58 / 4.53 mW
   * - static IR drop at peak, worst rail
     - 0.204%
     - 0.238%, share 0.3%
   * - cells, cell area
     - 16,780, 2,583.0 um²
     - 16,970, 2,591.9 um²
   * - SLVT share, hold buffers
     - 9.89%, 4.89%
     - 11.19%, 6.02%
   * - spares
     - 276 in 23 clusters (1.67%)
     - 264 in 22 clusters (1.58%, 18.9 um)
   * - mutants caught
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

The slack rose because the flow now repairs setup to a margin of 20 ps (run record "Table
bank clock gates"), which also raised the SLVT share and the cell area a little. The peak fell
by 0.37 mW, most of it in the registers that the gates stop at the full rate (the BIST engine's)
and in the clock tree below them. The drop rose to 0.238%, which stays under the slice's
share of 0.3%; its cause was not looked into.

The release run at the end of ``make release`` (``--release``, with the recorded figures) gave
``SIGNOFF PASS hge_slice: 28 passed``, the record check among them.

Bank clocks
-----------

Six of the eight gates moved one level up the tree after it was built. Against the mean of the
register clock pins at SS, the macros arrive at -35.8 to +7.4 ps, where release 2.0 had -15.8
to +1.9 ps. Banks 6 and 7 come 5.5 and 3.9 ps later than in release 2.0, within the 10 ps that
the flow allows, and the others earlier. The table of both releases is in *Andermatt-HGE
integration notes*, section "Clock arrival at the table banks".

Not checked here: the scan patterns of a pattern generator (the gates must be modelled, see
*Andermatt-HGE test description*, section "Clock gates"), and the mutants of release 2.1, which
were not put into the RTL by hand as release 2.0's were.
