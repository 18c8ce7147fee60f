Sign-off with the power window at peak
======================================

This full run took the slice of run 09 with the power window moved to the workload's full-rate phase
(``[power]`` from ``peak_start_ns`` to ``peak_end_ns`` in ``signoff/hge_slice.toml``). The IR limit of the
specification is set at peak power, and the earlier runs had averaged power over the whole workload, scene
and idle stretches included. The testbench of this run holds every reset from time 0, which the gate-level
runs of run 07 lacked. It was an uncommitted state of the bench and changed again while the run went on, so the
bench, coverage, mutant and gate-level results must be confirmed on the committed bench.

The run ended in ``SIGNOFF FAIL`` with 26 checks passing::

   FAIL  ir           0 of 2 items passed
   fail ir drop/VDD: 0.31614 % (at most 0.3), 2.21 mV at clkbuf_0__03660_ (41.04, 128.79)
   fail ir drop/VSS: 0.42386 % (at most 0.3), 2.97 mV at clkbuf_0__03660_ (41.04, 128.52)
   FAIL  record       18 of 19 items passed
   fail record power_mw: 31.484, recorded as 29.2 (within 0.584)

Power counted from 4,361.5 to 7,321.5 ns came out 7.8% above the whole-run figure, and the drop rose with it.
The worst point moved from a leaf buffer to the root buffer of the core_clk tree, in the logic channel at the
height of the north bank row. The VSS drop is 41% over the slice's share of 0.3%. No fix was tried in this run.
The denser M5 straps of run 08 cost 1,000 hold buffers, so a fix should add straps only over the channel around
the tree's root and be measured at peak.

The record item fails because power moved by more than 2%. Instead of a second whole run, the power, slack,
routing and placement checks were run again on the same layout with ``--record``. They passed with the same
figures and renewed power, setup and hold slack, cell area and wire length in ``runs/signoff.csv``.

The flat timing of the top with this slice inside it passed func, shift and mbist at SS and FF (setup +40.8 ps,
hold +5.2 ps) and failed capture, at -953 ps on SS, on the top's paths from trst_n into the TAP and from
fabric_clk registers of the AHB slave into core_clk configuration registers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 10
   * - setup WNS, func SS, ps
     - +53.5
     - +40.8
   * - hold WNS, FF, ps
     - +6.1
     - +12.2
   * - clock skew at the port registers, ps (limit 50)
     - 9.5
     - 12.2
   * - clock-pin slew at TT, ps (limit 60)
     - 32.6
     - 33.3
   * - power, mW (TT, bank power an estimate)
     - 29.2, whole workload
     - 31.5, full-rate phase
   * - IR drop VDD / VSS, % (limit 0.3)
     - 0.252 / 0.259
     - 0.316 / 0.424
   * - branch coverage, % (limit 90)
     - 76.1
     - 99.3
   * - mutants caught, all / control, %
     - 76.7 / 60
     - 90 / 95
   * - gate-level runs passing
     - 0 of 2
     - 24 of 24
   * - cells, cell area in um2
     - 16,500, 2,525.7
     - 16,454, 2,534.7

Every check of timing, clocks, electrical rules, routing, DRC and LVS passed. The IR drop and the bank power
in it rest on the macros' typical Liberty view and are estimates. The abstract and timing views were not rebuilt,
so the timing of the top still reads the views of the run 07 layout.
