Base top with the TAP status and ready mends
============================================

Two faults of the top's RTL, shared by both parts, were mended in 24a3811. The TAP took the 40 MBIST fail
bits live from core_clk and masked them with its synchronized done, so for up to two tck edges after a start
or a core reset a capture read done 1 with every fail bit clear. ``smp_ready`` and ``tbl_ready`` were cleared
by the core reset that the top registers once more for the slices, so both were still high at the fourth
core_clk edge after ``core_rst_n`` fell, when the port registers behind them were already in reset. The TAP
now holds the fail bits in a register of its own, and both ready flops are cleared from the synchronizer's
output as well. The testbench cases of 5ff7ea4 fail on the RTL before the mend and pass after it.

The base slice is unchanged, so only the top was laid out again, with
``make THREADS=8 hge_top-gds``. Synthesis gave 10,729 cells against release 2.1's 10,593, the 40 flops of
the fail register and their load muxes among them. The flow's final report read +64.2 ps setup at SS and
+15.1 ps hold at FF.

Sign-off
--------

``make signoff PART=base SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 THREADS=8`` ran at 5ff7ea4 beside the same
command for the large part and took 1 h 20 min, its largest process 8.3 GB::

   SIGNOFF PASS hge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks-all: PASS

The crossing check judges the new fail register as a qualified crossing whose load follows the synchronized
done. Excerpts of both reports and the own checks' result lines are in ``signoff/reports/both-parts-pass/``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 30)
     - this run
   * - setup at SS / hold at FF, sign-off, ps
     - +82.2 / +12.8
     - +61.6 / +14.5
   * - flat timing across the hierarchy, setup SS / hold FF, ps
     - not recorded here
     - +40.3 / +11.9
   * - power with the slices, TT, mW (limit 158.9)
     - 155.68
     - 155.76
   * - idle power, TT, mW (limit 20)
     - 11.68
     - 11.63
   * - static IR drop of the top, VDD / VSS, %
     - 0.926 / 0.946
     - 0.926 / 0.947
   * - top cells, cell area
     - 16,653, 2,550.7 um²
     - 16,905, 2,559.2 um²
   * - hold buffers, spares
     - 5.67% of cell area, 26 clusters at 1.91%
     - 6.11% of cell area, 27 clusters at 1.95%
   * - mutants caught, coverage lines / branches
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20; 99.4% / 97.8%

The worst setup path is the port budget from ``feat_ready`` into the reorder buffer's ``feat_valid`` flop, at
+61.9 ps. The next, at +85.2 ps, runs from ``core_rst`` into the first stage of the core's request
synchronizer in the configuration block, through the hold buffers that the flow put on that stage's input.
``make THREADS=8 handoff`` then built the hand-off views, and its pin check found the top's pins, outline and
supply shapes equal to the committed placement of release 1.2. The scan chains are placed anew, so release
2.1's chain file does not describe this layout, and the hand-off carries the new one.
