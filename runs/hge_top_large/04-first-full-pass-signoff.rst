Sign-off of the large part's first full pass
============================================

``make signoff SIGNOFF_PARTS=large SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` ran in the
working checkout from commit 26d8d9c, on layouts that were up to date, so it started with the
slice's sign-off run. Before the top's run began, the bump feed points of the top and bottom
pad rows were moved onto their straps (97d8d33) and the top's goals were set (4f6a30d), and
``own-checks-all`` ran on the check scripts of 6a16e1c. A fresh clone's CI run shared the
machine for its first 32 minutes.

::

  SIGNOFF OPEN hge_slice_large (not signed off): 27 passed; open: ir
  SIGNOFF OPEN hge_top_large (not signed off): 28 passed; open: levels
  own-checks: spare-cells FAIL
  own-checks-all: FAIL

The whole command took 2 h 07 min: 42 minutes for the slice's run, 68 minutes for the top's,
of which the DRC windows took about 45, and 17 minutes for the own checks. Its largest process
held 17.3 GB (``/usr/bin/time``). The machine's memory was read by hand only, between 12 and
27 GB in use with the CI run beside it, so the two parts can run one after the other on this
machine with room to spare, and side by side was not tried.

.. list-table::
   :header-rows: 1

   * - figure
     - hge_slice_large
     - hge_top_large
   * - setup / hold slack, worst of four modes at SS and FF
     - +50.9 / +12.3 ps
     - +70.2 / +11.3 ps
   * - flat timing across the hierarchy, setup SS / hold FF
     - +46.5 / +11.3 ps
     -
   * - bank reads at SS, func and mbist, sign-off parasitics
     - +59.5 ps
     -
   * - power over the full-rate phase, TT, macros at their floors
     - 55.80 mW, goal at most 56.97
     - 241.69 mW with the slices, goal at most 245.0 in this run
   * - static IR drop at peak
     - 0.382%, share 0.3% (open)
     - 1.045%, share 2.1%; 1.428% together, 1.785% at 1.25 times peak
   * - cells, cell area
     - 22,166, 3,208.0 um²
     - 17,293, 2,603.9 um²; 80,115 with the slices
   * - SLVT share, hold buffers
     - 18.20%, 6.45%
     - 0%, 5.70%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - mutants caught, coverage lines / branches
     - 28 of 30, 20 of 20; 100% / 96.4%
     - 26 of 30, 18 of 20; 99.3% / 97.8%

The top's level check is open only because the slice's own run is open on its drop. The own
checks passed but one: the scan structure and shift through all 76 chains with the TAP held
through shift, the cell shares, the four-state reset on the RTL and the final netlists, flat
timing in eight sessions, MBIST through the TAP and AHB on the final netlists (clean, with 12
planted cells, and a core reset alone after the run), the MBIST fault runs on the RTL, the
macro floors (every 256x128 bank at 5.5 mW or more, every 64x64 at 1.65 mW or more), the sum
of the drops, spine utilization (15.7%), the spare netlists, the bench builds at LANES 4 to 8,
the exception cases, the idle power (12.57 mW at TT against 20 mW) and the pin sides. The
spare check failed on the slice::

  largest distance from a logic cell to a spare 22.4 um (rebuffer3110 at 11.2, 36.9) against 20.0 um
  check_spares: FAIL

The spares are planned once the cells are legal at placement, and repair on the global routes
later put rebuffer3110 into the pin strip, where no cluster stands within 20 um. The top's
spares pass at 2.56% and 19.0 um. Both misses stand in ``signoff/pending``.

After the run the top's power goal was set at 2% above its figure, 246.5 mW, because the goal
of 245.0 mW that the run judged had been set from a sum that left out the reorder macros'
top-up. The next run judges the new goal.
