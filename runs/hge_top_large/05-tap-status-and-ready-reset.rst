Large top with the TAP status and ready mends and the new slice grid
=====================================================================

The large top takes the same two mends of the top's RTL as the base top (24a3811, run record "Base top with
the TAP status and ready mends"), and the large slice's new grid (run record "Strap pairs in the channel halos
and a north VDD strap"), whose north VDD strap is one more supply pin in the slice's LEF. The top was laid out
again on the new slice views with ``make PART=large THREADS=8 hge_top-gds``. Synthesis gave 10,755 cells,
and the flow's final report read +20.9 ps setup at SS and +15.1 ps hold at FF, against +68.0 ps for the same
RTL on the first pass's slice views.

Sign-off
--------

``make signoff PART=large SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 THREADS=8`` ran at 5ff7ea4 beside the same
command for the base part and took 1 h 20 min, its largest process 12.0 GB::

   SIGNOFF PASS hge_slice_large: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_top_large: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks-all: PASS

Both large levels are signed off. The power goal of 246.5 mW, set after the first pass, was judged for the
first time and met.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (run 04)
     - this run
   * - setup at SS / hold at FF, sign-off, ps
     - +70.2 / +11.3
     - +22.7 / +13.2
   * - flat timing across the hierarchy, setup SS / hold FF, ps
     - +46.5 / +11.3
     - +22.8 / +10.8
   * - power with the slices, TT, mW (goal at most 246.5)
     - 241.69
     - 241.39
   * - idle power, TT, mW (limit 20)
     - 12.57
     - 12.59
   * - static IR drop of the top, worst rail, %; with the slice at peak / 1.25 times peak
     - 1.045; 1.428 / 1.785
     - 1.025; 1.266 / 1.582
   * - top cells, cell area
     - 17,293, 2,603.9 um²
     - 17,654, 2,625.1 um²
   * - hold buffers, spares
     - 5.70% of cell area, 36 clusters at 2.56%
     - 6.44% of cell area, 38 clusters at 2.65%
   * - mutants caught, coverage lines / branches
     - 26 of 30, 18 of 20; 99.3% / 97.8%
     - 26 of 30, 18 of 20; 99.4% / 97.8%

The setup slack fell by 47 ps. The worst path, at +22.7 ps in func, capture and mbist at SS, runs from
``core_rst`` into the first stage of the core's request synchronizer in the configuration block, through a
chain of 16 hold buffers (about 0.61 ns) that the flow put on that stage's input. The first pass's path
reports were not kept, so it was not compared. No repair was tried, since the slack is positive in every
mode at both corners. The mutant survivors are those of the first pass,
101 among them, which still has no catching test.
