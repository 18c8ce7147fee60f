Large top with the TAP's status synchronizers and the done clear
================================================================

The large top takes the same change of the top's RTL as the base top (10aa27d and f1b0bce, run record "Base
top with the TAP's status synchronizers and the done clear"): the TAP again synchronizes running and done
and holds the fail bits while its synchronized done is high, and the start request clears the done
synchronizer, so that a capture at the fourth tck edge after a change reads it. The large slice is
unchanged. The top was laid out again with ``make PART=large THREADS=8 hge_top-gds``. Sign-off counted 10,752
synthesized cells against 10,869 with the handshake, and the flow's final report read +45.7 ps setup at SS and +15.1 ps
hold at FF.

Sign-off
--------

``make signoff PART=large SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 THREADS=8`` ran at 15a412d beside the same
command for the base part. The two sign-off runs took 80 min, the top's DRC alone 54 min, and the own checks
another 8 min::

   SIGNOFF PASS hge_slice_large: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_top_large: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks-all: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - this run
   * - setup at SS / hold at FF, sign-off, ps
     - +59.4 / +9.6
     - +38.8 / +13.6
   * - flat timing across the hierarchy, setup SS / hold FF, ps
     - +47.5 / +9.5
     - +47.5 / +10.8
   * - power with the slices, TT, mW (goal at most 246.5)
     - 241.51
     - 241.35
   * - idle power, TT, mW (limit 20)
     - 12.66
     - 12.54
   * - static IR drop of the top, worst rail, %; with the slice at peak / 1.25 times peak
     - 1.025; 1.266 / 1.582
     - 1.025; 1.266 / 1.582
   * - top cells, cell area
     - 17,676, 2,645.5 um²
     - 17,867, 2,651.0 um²
   * - hold buffers, spares
     - 6.43% of cell area, 36 clusters at 2.51%
     - 7.29% of cell area, 38 clusters at 2.62%
   * - mutants caught, coverage lines / branches
     - 26 of 30, 17 of 20; 99.4% / 97.9%
     - 26 of 30, 18 of 20; 99.4% / 97.8%

The worst setup path is the port budget from ``feat_ready`` into the reorder buffer's ``feat_valid`` flop at
+38.8 ps, 20.6 ps less than in run 06 with the same constraints, and the worst hold path runs between two
bypass registers of the reorder buffer's RAM wrappers in shift and capture at +13.6 ps. The top's hold
buffers rose to 7.29% of its cell area, under the 8% bar, and the spare cover placed two more clusters for the
changed cells. The flat timing's setup is the large slice's own worst path. The mutant survivors are 5, 18, 20
and 28, and 91 and 101 of the control draw, each listed with its reason in ``tb/README.rst``.

``make PART=large THREADS=8 handoff`` built the hand-off views again from this layout, with only records and
documents changed in the checkout.
