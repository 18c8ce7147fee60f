Large top with the TAP's status handshake
=========================================

The large top takes the same change of the top's RTL as the base top (cf4fdc7, run record "Base top with the
TAP's status handshake"): the TAP takes running, done and the 40 fail bits from a copy that the core makes at
one core_clk edge, by a poll and reply handshake, instead of synchronizing done and holding the fail bits. The
large slice is unchanged. The top was laid out again with ``make PART=large THREADS=8 hge_top-gds``.
Synthesis gave 10,881 cells against 10,755 before, and the flow's final report read +70.8 ps setup at SS.

Sign-off
--------

``make signoff PART=large SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 THREADS=8`` ran at d52fe5b beside the same
command for the base part and took 1 h 32 min with its own checks::

   SIGNOFF PASS hge_slice_large: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_top_large: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks-all: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - this run
   * - setup at SS / hold at FF, sign-off, ps
     - +22.7 / +13.2
     - +59.4 / +9.6
   * - flat timing across the hierarchy, setup SS / hold FF, ps
     - +22.8 / +10.8
     - +47.5 / +9.5
   * - power with the slices, TT, mW (goal at most 246.5)
     - 241.39
     - 241.51
   * - idle power, TT, mW (limit 20)
     - 12.59
     - 12.66
   * - static IR drop of the top, worst rail, %; with the slice at peak / 1.25 times peak
     - 1.025; 1.266 / 1.582
     - 1.025; 1.266 / 1.582
   * - top cells, cell area
     - 17,654, 2,625.1 um²
     - 17,676, 2,645.5 um²
   * - hold buffers, spares
     - 6.44% of cell area, 38 clusters at 2.65%
     - 6.43% of cell area, 36 clusters at 2.51%
   * - mutants caught, coverage lines / branches
     - 26 of 30, 18 of 20; 99.4% / 97.8%
     - 26 of 30, 17 of 20; 99.4% / 97.9%

The path from ``core_rst`` into the first stage of the core's request synchronizer, which set run 05's slack
through 16 hold buffers, is no longer the worst. The worst setup path is now the port budget from
``feat_ready`` into the reorder buffer's ``feat_valid`` flop at +59.4 ps, and the worst hold path runs from
the table router's data register into the sample input at +9.6 ps. The flat timing's setup is the large
slice's own worst path. The mutant survivors are those of the base top, 5, 7, 19 and 22, and 91, 99 and 102 of
the control draw, each listed with its reason in ``tb/README.rst``.

``make PART=large THREADS=8 handoff`` built the large part's hand-off views for the first time, at d59898b
with only documents changed in the checkout. The large top has pins of its own, so no pin comparison with
release 1.2 applies.
