Release 1.1
===========

``make release THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=12`` built both levels from a fresh clone
of commit 560e4dc with ``build/`` empty. The slice's sign-off run recorded its figures and
signed the slice off::

    SIGNOFF PASS hge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run that ended the target gave ``SIGNOFF PASS hge_slice: 29 passed``, the record
check among them (excerpt in
``signoff/reports/hge_slice.release.txt``). The slice now carries 23 spare clusters (run record
"Spare cells"), and the table compares it with release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (855b015)
     - release 1.1 (560e4dc)
   * - setup SS / hold FF, worst of four modes
     - +22.7 / +9.4 ps
     - +34.1 / +9.5 ps
   * - IR VDD / VSS at peak (limit 0.3%)
     - 0.219% / 0.233%
     - 0.185% / 0.176%
   * - power over the full-rate phase, TT
     - 31.45 mW
     - 31.53 mW
   * - cell area (sign-off), standard cells of the logic
     - 2,529.5 um2, 16,570
     - 2,566.2 um2, 16,486 and 276 spares
   * - SLVT share, hold buffers (of the logic)
     - 7.40%, 5.44%
     - 10.72%, 5.37%
   * - spares: clusters, cells, share, largest distance
     - none
     - 23, 276, 1.67%, 19.0 um
   * - DRC, LVS
     - pass
     - pass, 0 n-wells without a tap
   * - lines, branches, mutants, control mutants
     - 100%, 98.6%, 27 of 30, 20 of 20
     - 100%, 98.6%, 27 of 30, 20 of 20

Setup rose by 11.4 ps and the SLVT share by 3.3 points on a new placement, which the spares
change only through the sites that they take. The paths of the two layouts were not
compared. The worst drop moved from the root of the core_clk tree to two leaf buffers
(``clkbuf_leaf_20_core_clk`` on VDD and ``clkbuf_leaf_64_core_clk`` on VSS).

The scan check found 16 chains of 196 to 197 cells (0.51% apart), and the shift simulation
moved 394 cycles through them with no mismatch. The run records of the top give the project's
own checks over both levels.
