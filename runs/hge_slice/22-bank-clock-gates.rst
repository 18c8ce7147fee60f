Table bank clock gates
======================

The first means of release 2.1 gates each table bank's clock in its wrapper
(``hge_sram_256x64``) by the macro's chip enable from the selected port, functional or BIST,
with scan_en as the test enable. Release 2.0's idle power was 110.92 mW, 94.7 mW of it in the
32 banks (run record "Idle power of release 2.0" of the top).

Idle power at placement
-----------------------

``make idle-power-placed`` judged the change on the placed slice, with the top of release 2.0
(its routed DEF, since that build kept no placed top) and ideal clocks, because a placed
slice has no tree.

.. list-table:: Idle power at placement, TT, mW
   :header-rows: 1

   * - part
     - release 2.0
     - bank gates
   * - table banks
     - 94.70
     - 0.00
   * - clock network
     - 3.41
     - 2.95
   * - registers
     - 6.32
     - 6.32
   * - macro leakage
     - 5.16
     - 5.16
   * - standard-cell leakage
     - 0.09
     - 0.09
   * - total
     - 109.66
     - 14.51

The routed slice of the same RTL, timed with the flow's own extraction, gave 15.66 mW. At peak
the gates save almost nothing, because the full-rate phase reads every bank in nearly every
cycle: sign-off's power check on that slice read 34.681 mW against release 2.0's 34.68 mW,
with 3.09 to 3.12 mW in each bank, above the floor of 2.75 mW.

Gate cell
---------

The first wrapper instantiated an ICGx3, sized for the macro's 25 fF clock pin. The slice's
synthesis and repair may not use ICGx2 to ICGx8, so the built slice had an ICGx1 at each bank
driving a BUFx12f of the tree at the macro's pin (design review row I6). The wrapper is now the
common ICGx1 gate, and the tree's buffer meets the pin's slew limit. In the routed slice the
buffer gives the pin 25.6 ps of slew at SS.

Clock arrival at the banks
--------------------------

The bank reads launch from the macro's clock pin. The tree builder balances a macro behind its
gate against the registers, but only to within its skew limit of 30 ps, and on the first
routed slice the macros came 0.1 to 29 ps later against the mean of the register clock pins
than in release 2.0. The bank reads fell from +36.3 ps (release 2.0's flow) to +26.6 ps at
SS. After the tree is built, ``flow/hge_slice/bank_clocks.tcl`` now compares each macro's
offset from the register mean with release 2.0's (``BANK_CLOCK_TARGETS``), and moves the
gate's clock input one level up the tree where the macro is more than 10 ps late. With five
gates moved, the same RTL routed with the bank reads at +32.9 ps.

Moving the gates exposed a fault of the slice flow. It read the modes' constraints again in
the tree's session, where every mode's scenes exist, and the port budgets' reference
register could then be a RAM-bypass register that only the test modes clock. In one build
the func ports looked 180 ps off after the moves, repair added 2,086 hold buffers and the
slice ended at 8.27% of hold-buffer area, over the limit of 8%. The repair after the tree now
runs in a session of its own, as the top's always has, and the same placement ended at 5.95%.

.. list-table:: Routed slice, flow's figures at SS
   :header-rows: 1

   * - build
     - bank reads
     - worst setup
     - hold buffers
   * - release 2.0
     - +36.3 ps
     - +23.0 ps
     - 4.82%
   * - bank gates, tree as built
     - +26.6 ps
     - +15.6 ps
     - 5.79%
   * - bank gates, late gates moved up
     - +32.9 ps
     - +21.0 ps
     - 5.26%
   * - both means, repair in the tree's session
     - +20.4 ps
     - +16.1 ps
     - 8.27%
   * - both means, repair in a session of its own
     - +14.6 ps
     - +14.6 ps
     - 5.95%

The bank reads vary by about 10 ps between placements, and the last build's worst read goes
from bank 5 into ``return_path.corner_xy_step[17]``, whose clock behind the return path's own
gate arrives 25 ps before the register mean. The record "Register group gates" takes this up.
