Large top with the done synchronizer cleared in Test-Logic-Reset
================================================================

The large top takes the same change of the top's RTL as the base top (a0caaa1, run record "Base top with the
done synchronizer cleared in Test-Logic-Reset"): Test-Logic-Reset clears the TAP's done synchronizer as well
as the start request, so that trst_n between the edge that leaves Update-DR and the next tck edge no longer
leaves done and the fail bits of the run before in the TAP. The bench cases of d6a78fe failed on the RTL of run
07 at the large part too, at LANES 4 and 8, and pass with the mend.

The build folder was empty at the start, so the large slice and the top were built from the committed files
with ``make PART=large THREADS=8 hge_slice-gds hge_slice-views`` and ``make PART=large THREADS=8
hge_top-gds``. The slice's sign-off figures are those of run 07. Sign-off counted 10,738 synthesized top cells
against 10,752, and the flow's final report read +62.0 ps setup at SS and +15.0 ps hold at FF.

Sign-off
--------

``make signoff PART=large SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 THREADS=8`` ran at d6a78fe beside the same
command for the base part. It laid the top out again first, because a comment of the TAP had changed since
the layout above, and gave the same final report. With the two sign-off runs and the own checks it took
80 min, of which the top's DRC took 42 min::

   SIGNOFF PASS hge_slice_large: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_top_large: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks-all: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - this run
   * - setup at SS / hold at FF, sign-off, ps
     - +38.8 / +13.6
     - +59.5 / +10.6
   * - flat timing across the hierarchy, setup SS / hold FF, ps
     - +47.5 / +10.8
     - +47.5 / +6.8
   * - power with the slices, TT, mW (goal at most 246.5)
     - 241.35
     - 241.45
   * - idle power, TT, mW (limit 20)
     - 12.54
     - 12.67
   * - static IR drop of the top, worst rail, %; with the slice at peak / 1.25 times peak
     - 1.025; 1.266 / 1.582
     - 1.025; 1.266 / 1.582
   * - top cells, cell area
     - 17,867, 2,651.0 um²
     - 17,367, 2,606.1 um²
   * - hold buffers, spares
     - 7.29% of cell area, 38 clusters at 2.62%
     - 5.65% of cell area, 36 clusters at 2.55%
   * - mutants caught, coverage lines / branches
     - 26 of 30, 18 of 20; 99.4% / 97.8%
     - 26 of 30, 18 of 20; 99.4% / 97.8%

The worst setup path is the port budget from ``feat_ready`` into the reorder buffer's ``feat_valid`` flop at
+59.5 ps, and the worst hold path runs from ``smp_valid`` into the sample input's ``valid_in`` flop at +10.6 ps
in func and mbist. The flat timing's setup is the large slice's own worst path, and its hold at FF fell to
+6.8 ps with fewer hold buffers at the top. The mutant survivors are those of run 07, 5, 18, 20 and 28, and 91
and 101 of the control draw, each listed with its reason in ``tb/README.rst``. The draw holds no mutant of the
done synchronizer's clear.

``make PART=large THREADS=8 handoff`` built the hand-off views again from this layout, with only records and
documents changed in the checkout.
