Second full sign-off of the slice
=================================

The second full run took the slice with port buffers on scan_out (run 06) and was recorded with ``--record``,
which wrote the main figures of the slice to ``runs/signoff.csv``. It ended in ``SIGNOFF FAIL`` with 24 checks
passing::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   FAIL  gatesim      0 of 2 items passed
         fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL workload: 1 errors, after:
         ERROR at 1.500 ns: vector with tag 63d1 and no sample in flight
   FAIL  coverage     2 of 3 items passed
   FAIL  mutants      0 of 2 items passed
   SIGNOFF FAIL hge_slice (not signed off): 24 passed; failed: coverage, mutants, gatesim

Every check of the layout passed. The three failures measure the testbench and stand in ``signoff/pending``.
The top's assertion that stopped the first run has since been armed at the first reset, and the bench now
reports the same random start state itself, at 1.5 ns, while the reset only ends at 72.5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - setup WNS, SS (func, capture, mbist), ps
     - +47.2
     - +53.5
   * - hold WNS, FF (shift and capture / func and mbist), ps
     - +8.1 / +8.8
     - +6.1 / +7.8
   * - clock skew / latency at SS, ps
     - 27.8 / 165.1
     - 18.7 / 170.0
   * - port register skew from the mean, ps (limit 50)
     - 16.0
     - 10.6
   * - clock-pin slew at TT, ps (limit 60)
     - 31.7
     - 32.6
   * - IR drop, % (limit 0.3)
     - 0.288
     - 0.259
   * - cells, cell area in um2
     - 16,442, 2,523.8
     - 16,500, 2,525.7
   * - hold buffers, share of cell area (limit 8%)
     - 5.48%
     - 5.43%
   * - SLVT, share of cells (limit 25%)
     - 9.85%
     - 11.20%
   * - router markers, DRC markers outside the stock rules
     - 0, 0
     - 0, 0
   * - electrical items failing
     - 1 (port buffers)
     - 0

The worst hold path in every mode at FF runs from ``scan_in[3]`` to the SI pin of a port register, because the
scan inputs carry a minimum input delay of 0 ps in all modes.

A one-off reading of the slew at SS on all 3,613 pins of the clock network of the final layout found 56.4 ps
at worst (the input of a leaf buffer), within the 60 ps that sign-off allows at TT. No committed check repeats
that reading, because the SDC sets no clock-path slew limit.
