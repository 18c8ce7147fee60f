First routed slice
==================

This run took the placed slice (13,431 cells after synthesis, 3,147 flops, 8 banks) through the clock tree,
global route, detailed route, an ECO round on extracted wires and fill. Every stage times the func, capture and
shift modes at SS and FF together. mbist holds the same case values as func, so func stands for it in the
flow, and sign-off times all four modes on their own.

The tree is built of LVT buffers (BUFx4, BUFx8, BUFx12f) under a skew limit of 30 ps and a slew aim of 45 ps.
Its wires are estimated as M5, where the trunks run, because the platform's clock value of 51 ohm/um
overstates insertion delay. The tree reached the registers between 170 and 193 ps at SS, with 22 ps of skew
and a largest slew of 45.6 ps at a register clock pin.

The banks' clock pins stay on the register tree. Hold after the tree failed by 50 ps at SS and 32 ps at FF,
almost all of it at the port registers. Their inputs carry a minimum input delay of 0 ps from the mean clock
arrival, so a port register that is clocked later than the mean needs its own delay. The scan inputs and the
banks' address, write enable and chip enable pins make up the rest. A count of the failing hold ends after the
tree, by mode and corner, gave::

   228 func_ff flop D
    36 func_ff sram addr_in
    31 func_ff flop SI

Hold is repaired with a margin of 10 ps in every stage after the tree. Global routing reported no overflow at
an adjustment of 0.25 on M2 to M6, and detailed routing ended with no marker. The ECO round on extracted wires
found FF hold at 0.8 ps, under the margin, and added 398 hold buffers (30 um2). The router's own messages of
this run are kept in ``tools/logs/hge_slice_back_end.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS, ps
     - hold WNS FF, ps
     - cells
     - cell area, um2
     - hold buffers
   * - placement (estimate, ideal clock)
     - +17.1
     - -11.0
     - 14,649
     - 2,351.4
     - 0.0%
   * - clock tree, before repair
     - +2.9
     - -32.1
     - 14,834
     - 2,388.5
     - 0.0%
   * - clock tree, after repair
     - +31.4
     - +10.0
     - 15,777
     - 2,467.5
     - 3.45%
   * - global route, after repair
     - +27.9
     - +10.0
     - 16,044
     - 2,490.6
     - 4.34%
   * - detailed route, extracted
     - +39.0
     - +0.8
     - 16,044
     - 2,490.6
     - 4.34%
   * - ECO and fill, extracted
     - +39.0
     - +12.2
     - 16,442
     - 2,523.8
     - 5.48%

Hold buffers grow by a point at every repair, because each stage pads again to its own margin. The share stays
under the 8% of the specification. SLVT cells are 9.85% of the cells (``scripts/check_cells.py`` on the final
DEF). The figures above are the flow's own, and run 06 signs off this same layout.
