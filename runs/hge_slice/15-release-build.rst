Release build at 855b015
========================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` rebuilt both levels from a clean clone of commit
855b015, with ``build/`` empty, and signed the slice off::

    SIGNOFF PASS hge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/hge_slice.toml --release -j 4 --out build/signoff/hge_slice_release`` then ran in the
same checkout; its verdict is in ``signoff/reports/hge_slice.release.txt``.

The commits since c406f4d changed nothing that builds the slice's layout (the top's views path and keep-out,
documents, and the factoring of the flat checks, the failure scripts, the top's route and ECO stages and the
hand-off sessions), and the slice's figures are those of the clean build at c406f4d. A clone of commit
3d6325b, built beside it, gave the same slice figures.

.. list-table::
   :header-rows: 1

   * - figure
     - clean build at c406f4d
     - release build at 855b015
   * - setup SS / hold FF, worst
     - +22.7 / +9.4 ps
     - +22.7 / +9.4 ps
   * - IR VDD / VSS at peak
     - 0.219% / 0.233%
     - 0.219% / 0.233%
   * - power over the full-rate phase
     - 31.45 mW
     - 31.45 mW
   * - standard cells, cell area
     - 16,570, 2,529.5 um2
     - 16,570, 2,529.5 um2
   * - SLVT share, hold buffers
     - not recorded
     - 7.40%, 5.44%
   * - lines, branches
     - 100%, 98.6%
     - 100%, 98.6% (446 of 446 lines)
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - scan, own checks
     - not recorded
     - 16 chains of 196 to 197, 394 cycles shifted, no mismatch

The record check wrote the run's figures to ``runs/signoff.csv``, which the release run compares.
