First sign-off of the large slice
=================================

The first whole sign-off run of the large slice ran on the layout of run "First route of the
large slice" (commit 09647ed for the layout's inputs), with ``signoff run
signoff/hge_slice_large.toml -j 4`` beside the other layout and bench jobs of the day, in
68 minutes. It failed on the drop and on the record, and passed every other check.

::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.80743 % (at most 0.3), 5.65 mV at g_bank[6].sram.macro_gate.icg (88.668, 228.15)
          fail drop/VSS: 0.69271 % (at most 0.3), 4.85 mV at clkbuf_0__04810_ (88.668, 1.62)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for hge_slice_large: run once with --record, and commit it
  SIGNOFF FAIL hge_slice_large (not signed off): 26 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
   * - setup / hold slack, worst of four modes at SS and FF
     - +48.2 / +9.3 ps
   * - peak power over the full-rate phase, TT, banks at their floors
     - 55.85 mW, of which the eight banks 44.88 mW
   * - static IR drop at peak, VDD / VSS
     - 0.807% / 0.693%, against 0.3%
   * - cells, cell area, utilization of the core
     - 22,182, 3,224.0 um², 56.36%
   * - coverage, lines / branches
     - 100% / 96.4%
   * - mutants caught
     - 28 of 30, 20 of 20
   * - bench throughput, latency
     - 99.4%, 20 cycles

The drop sat beside the bank clock gates of the second channel, which one strap pair 4.5 um
away fed along the followpin rails. Run record "Power grid of the large slice" gives the
cause and the grid that followed, which reads 0.320% and 0.382%, still over the share. The
record check needs a row of the slice in ``runs/signoff.csv``, which the first run from
``make signoff`` with ``--record`` writes. The two mutant survivors are release 2.1's, in the
BIST engine, caught only by the MBIST fault runs.
