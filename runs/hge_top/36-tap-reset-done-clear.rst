Base top with the done synchronizer cleared in Test-Logic-Reset
===============================================================

In run 35 only the start request cleared the TAP's done synchronizer, at the tck edge after Update-DR.
trst_n clears the start request asynchronously, so a TAP reset between the edge that leaves Update-DR and the
next tck edge left nothing to clear the synchronizer. With tck stopped or slow until the run had ended, the
synchronized done stayed high from the run before, the fail register kept that run's fail bits, and a capture
after the MBIST instruction was loaded again read them with done. In a0caaa1 the synchronizer's clear is the
start request or the controller in Test-Logic-Reset. Leaving that state and loading the instruction again take
more than three tck edges, so the synchronizer has taken the run's own done before a capture can come, and the
fourth-edge bound of run 35 is unchanged. Sign-off's crossing check asked for the controller state under
``gated_by`` of the done synchronizer's entry, and failed without it.

The two bench cases of d6a78fe pulse trst_n in a clean run that follows a bypass run, with tck stopped and with
a 6 us tck period. On the RTL of run 35 both read ``3fffffffffe`` and ``+test=mbist +seed=8`` failed with 4
errors at both parts and at LANES 4 and 8, in unoptimized bench builds outside the checkout. With the mend both
read ``00000000002``.

The build folder was empty at the start, so both slices and both tops were built from the committed files with
``make THREADS=8 hge_slice-gds hge_slice-views`` and ``make THREADS=8 hge_top-gds`` at each part. The slice's
sign-off figures are those of run 35. Synthesis gave 10,725 top cells against 10,726, and the top's placement,
spares and repairs moved with the netlist. The flow's final report read +80.9 ps setup and +15.1 ps hold at FF.

Sign-off
--------

``make signoff PART=base SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 THREADS=8`` ran at d6a78fe beside the same
command for the large part. It laid the top out again first, because a comment of the TAP had changed since
the layout above, and gave the same final report. With the two sign-off runs and the own checks it took
67 min::

   SIGNOFF PASS hge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   lanes_build: PASS, LANES 4, 5, 6, 7, 8 reach LANES/32 within 24 cycles, core_clk at 0.909 ns
   own-checks-all: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 35
     - this run
   * - setup at SS / hold at FF, sign-off, ps
     - +71.5 / +11.2
     - +79.6 / +13.0
   * - flat timing across the hierarchy, setup SS / hold FF, ps
     - +40.3 / +8.6
     - +40.3 / +11.9
   * - power with the slices, TT, mW (limit 158.9)
     - 155.74
     - 155.98
   * - idle power, TT, mW (limit 20)
     - 11.59
     - 11.80
   * - static IR drop of the top, worst rail, %
     - 0.947
     - 0.947
   * - top cells, cell area
     - 17,054, 2,572.5 um²
     - 16,903, 2,586.5 um²
   * - hold buffers, spares
     - 6.56% of cell area, 25 clusters at 1.79%
     - 5.77% of cell area, 26 clusters at 1.88%
   * - mutants caught, coverage lines / branches
     - 26 of 30, 19 of 20; 99.4% / 97.8%
     - 26 of 30, 19 of 20; 99.4% / 97.8%

The worst setup path is still the port budget from ``feat_ready`` into the reorder buffer's ``feat_valid``
flop, at +79.6 ps in capture, and the worst hold path runs in shift from ``scan_in[74]`` into a reorder tag
flop at +13.0 ps. The mutant draw left the survivors of run 35 (top 5, 18, 20 and 29, control 91), and like
that draw it holds no mutant of the done synchronizer's clear. Only the bench's own cases check that clear.

``make THREADS=8 handoff`` then built the hand-off views from this layout, with only records and documents
changed in the checkout, and its pin check found the top's pins, outline and supply shapes equal to the
committed placement of release 1.2.
