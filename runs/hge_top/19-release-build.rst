Release build at 855b015
========================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` rebuilt both levels from a clean clone of commit
855b015, with ``build/`` empty. It carries the fixes of record 18 (first clean build): the ECO stage on the
routed top, the slice's views read from one fixed path with a GDS merge that fails on a dummy macro, and the
keep-out's south edge 0.2 um above a row boundary. The top signed off::

    SIGNOFF PASS hge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/hge_top.toml --release -j 7 --out build/signoff/hge_top_release`` then ran in the same
checkout; its verdict is in ``signoff/reports/hge_top.release.txt``. A clone of commit 3d6325b, which lacks
only the factoring of the scripts in 855b015, was built beside it and gave the same verdict and figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - clean build at c406f4d (record 18)
     - release build at 855b015
   * - die
     - 237.276 x 355.860 um
     - 237.276 x 355.860 um (84,437 um2, goal at most 84,501)
   * - setup / hold, worst of four modes at SS and FF
     - +105.8 / -1.6 ps
     - +180.6 / +9.5 ps
   * - IR VDD / VSS at peak
     - 2.46% / 0.87%
     - 0.849% / 0.868%, worst at u_slice2's supply pins (43.74, 268.1 to 268.5 um)
   * - power over the full-rate phase, TT
     - 143.7 mW
     - 143.6 mW, of which 139.3 mW in the macros and the four slices
   * - DRC, LVS
     - failed: mirrored slices out of place
     - pass; 0 n-wells without a tap
   * - levels, goals
     - pass
     - pass
   * - standard cells of the top, cell area
     - 16,189, 2,492.5 um2
     - 16,418, 2,502.5 um2
   * - hold buffers, SLVT share
     - 4.99%, not recorded
     - 5.89%, 0%
   * - lines, branches
     - not recorded
     - 99.3%, 98.7%
   * - mutants, all and control
     - not recorded
     - 26 of 30, 18 of 20

The ECO stage added the top's hold buffers over record 18 (16,189 to 16,418 cells) and took worst hold from
-1.6 to +9.5 ps. Setup is +180.6 ps, as in the check run of the keep-out fix
(``--only ir,slack,electrical,routing`` at commit b35b899); the rise from +105.8 ps came with that fix, and
the paths of the two layouts were not compared.

Project's own checks
--------------------

``own-checks-all`` ran after the two sign-off runs, on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, four modes at SS and FF
     - pass; worst setup +23.4 ps (func and mbist, SS), worst hold +9.2 ps (func and mbist, FF)
   * - IR drop of both levels added
     - 0.233% + 0.868% = 1.101% at peak, 1.376% at 1.25 times peak, within 2.4%
   * - scan structure and shift
     - 76 chains of 196 to 315 cells, spread 0.32% in the top and 0.51% in the slice, 78 lockup latches;
       630 cycles shifted with no mismatch
   * - cell shares
     - slice SLVT 7.40%, hold buffers 5.44%; top SLVT 0%, hold buffers 5.89%
   * - four-state reset run
     - every control output known after each reset
   * - MBIST on the final netlists
     - done with all 40 fail bits clear through the TAP and AHB, 2,529 to 2,644 ns after the start
   * - macro power
     - 2.83 to 2.85 mW a table bank, 1.69 mW a reorder macro with 0.2 mW added; the slice's figures were read
       from the release run's power report, which was the newest slice report when the check ran
   * - spine utilization
     - 20.2%

The lanes builds (LANES 4 to 8, outside the signed-off configuration) ran last; their result is in
``signoff/reports/own_checks.txt``.
