Chain files from the final netlists
===================================

The SoC test team builds its patterns from a chain file per level. The stitch descriptions held each cell's
name, cell, clock and inversion, and each lockup latch's place, but not the scan pins, the clock edge or the
segments of one clock. The slice's final stage brings its description up to the final layout. The top's
description is written at placement and never again, so it keeps the placed cells and latch places, it leaves
out the latch that the clock-tree step puts at the head of a chain that starts on fabric_clk, and it holds
only chains 64 to 75.

The stitch now writes the scan pins (SI, SE, CLK, QN), each cell's edge, each latch's pins and the level at
which it is open, and one segment a run of one clock with the latch that closes it. Run on a scratch copy of
the slice's global placement, the changed script gave the same cell and latch order in all 16 chains as
before, and the rebuilt slice and top passed ``check_scan``. ``scripts/scan_chain_file.py`` then traces each
chain through the final netlist from its scan_in port to its scan_out port, through buffers, inverters, the
slice instances and their own chain file, and fails unless every flop and latch of the description stands in
the traced order. The hand-off copies its file (``build/scan/chains/LEVEL.json``), and the shift simulations
of ``make signoff`` now read the same file::

   scan_chain_file: 76 chains of 196 to 315 cells, 78 lockup latches (1 added after the stitch), 0 cells resized since the stitch
   scan_chain_file: PASS, the final netlist keeps the stitched order, written to build/scan/chains/hge_top.json
   scan_shift_sim: PASS, 76 chains, 630 cycles shifted

Before, ``hge_top-scan-sim`` read ``build/hge_top/hge_top.v``, a copy that only ``make hge_top-netlist`` writes
and that no rule kept up to date, with the placement description and the four slices' descriptions.

The trace caught a stale description once. The top had been placed again while its final layout was still
that of commit b95ae36, and the trace of the old netlist against the new description stopped at the first
chain::

   scan_chain_file: chain 64 of the final netlist leaves the stitched order at position 0 (315 cells traced, 314 stitched)

.. list-table::
   :header-rows: 1

   * - figure
     - stitch description of the top
     - chain file of the final top
   * - chains
     - 12 (64 to 75)
     - 76, the slice chains through u_slice0 to u_slice3
   * - lockup latches
     - 13
     - 78 (13, one head latch, 64 in the slices)
   * - cells resized since the stitch
     - not followed
     - 0, with the final cell of each flop
   * - scan pins, edges, segments
     - none
     - SI, SE, CLK, QN, rising edges, one segment a clock run
   * - load and unload, longest chain (limit 50,000)
     - 630 cycles
     - 630 cycles

Not checked
-----------

The trace follows the scan path only. It does not check that scan_en reaches every SE pin through the tree in
shift, which the shift simulation covers, nor the capture cycle. Latch places of the slices inside the top are
left to the slice's own file, in slice coordinates.
