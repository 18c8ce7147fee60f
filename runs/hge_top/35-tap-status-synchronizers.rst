Base top with the TAP's status synchronizers and the done clear
===============================================================

The poll and reply handshake of run 34 refreshed the TAP's copy of the MBIST status once every three tck
edges, and a capture read the copy made at the start of the previous round, so a change first reached a
capture at the seventh tck edge after it. The test description had stated three tck cycles. In 10aa27d the
TAP again takes running and done through a two-flop synchronizer each and holds the fail bits in a register
loaded while the synchronized done is low, and the start request now clears the done synchronizer at the tck
edge after Update-DR. The synchronized done is then low after every start, also with tck stopped until the
run has ended, so a capture pairs done only with its own run's fail bits. Sign-off's crossing check asked that
the clear be named, and f1b0bce gives ``u_mbist.done`` an entry of its own with ``start_request`` under
``gated_by``. The bench cases of 15a412d capture at exactly the fourth edge after starts and ends with tck
running, slowed and stopped, and fail on the RTL of run 34 with 20 errors in ``+test=mbist``.

The own check of the bench builds at LANES 4 to 8 timed out in run 34. The bench's test sequence compiles to
one generated C++ function of about 490,000 lines, which the compiler was still optimizing after 30 minutes.
59c3d60 builds it without optimization, as the MBIST fault runs already did, and the five builds with their
runs now take 2 to 4 minutes. Its two bad-input cases of ``make checks-failures`` were run by hand with the
unoptimized builds and still failed with the expected lines ("not 1365.33 as at LANES/32", "latency 26
cycles is over 24" and "the hashed run built the large part, not the base part"). The rest of ``make
checks-failures`` was not run.

The base slice is unchanged, so only the top was laid out again, with ``make THREADS=8 hge_top-gds``.
Sign-off counted 10,726 synthesized cells against 10,875 with the
handshake. The flow's final report read +74.2 ps setup and +15.1 ps hold at FF.

Sign-off
--------

``make signoff PART=base SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 THREADS=8`` ran at 15a412d beside the same
command for the large part. The layout had been built before from the same files. The two sign-off runs took
60 min and the own checks another 11 min::

   SIGNOFF PASS hge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   lanes_build: PASS, LANES 4, 5, 6, 7, 8 reach LANES/32 within 24 cycles, core_clk at 0.909 ns
   own-checks-all: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 34
     - this run
   * - setup at SS / hold at FF, sign-off, ps
     - +87.8 / +14.0
     - +71.5 / +11.2
   * - flat timing across the hierarchy, setup SS / hold FF, ps
     - +40.3 / +11.8
     - +40.3 / +8.6
   * - power with the slices, TT, mW (limit 158.9)
     - 155.90
     - 155.74
   * - idle power, TT, mW (limit 20)
     - 11.72
     - 11.59
   * - static IR drop of the top, worst rail, %
     - 0.947
     - 0.947
   * - top cells, cell area
     - 16,983, 2,607.4 um²
     - 17,054, 2,572.5 um²
   * - hold buffers, spares
     - 5.45% of cell area, 28 clusters at 2.02%
     - 6.56% of cell area, 25 clusters at 1.79%
   * - mutants caught, coverage lines / branches
     - 26 of 30, 18 of 20; 99.4% / 97.9%
     - 26 of 30, 19 of 20; 99.4% / 97.8%

The worst setup path is still the port budget from ``feat_ready`` into the reorder buffer's ``feat_valid``
flop, at +71.5 ps in capture, and the worst hold path runs from ``smp_tag[0]`` into the sample input's
``allocate_tag[0]`` at +11.2 ps. The flat timing's setup is the slice's own worst path, and its hold at FF
fell by 3.2 ps with the new hold buffers of the top. The mutant draw changed with the RTL. Its survivors at
the top are 5, 18, 20 and 29, and 91 of the control draw, each listed with its reason in ``tb/README.rst``.
The lanes builds passed within the own checks in 3 min 22 s, with the same cycles and latencies as in release
2.1's own checks.

``make THREADS=8 handoff`` then built the hand-off views from this layout, with only records and documents
changed in the checkout, and its pin check found the top's pins, outline and supply shapes equal to the
committed placement of release 1.2.
