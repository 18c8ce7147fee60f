Constraints on the placed slice
===============================

The constraint check on the placed slice failed in func and mbist::

   Warning: There are 514 unclocked register/latch pins.
   Warning: There are 1071 unconstrained endpoints.
     g_bank[0].sram.bypass_data[0]$_DFF_P_/CLK

The 512 RAM-bypass registers of the bank wrappers are clocked through a clock gate whose enable is
``scan_mode & scan_ram_bypass`` and whose test enable is ``scan_en``. Both modes hold all three low, so the gate
is shut and the registers have no clock. Their D and SI pins, and the SI of the next flop on each chain, are
then unconstrained. This is the intended behaviour of the modes, and the early sign-off run passed
``constrained`` on the same layout. The flow's check now lists the registers on a held clock and excuses only
endpoints on them or fed by them through buffers. Every other unconstrained endpoint still fails the check.

The same early run failed ``sdc`` on the SRAM derate::

   fail derate/func: fakeram_256x64 -early -cell_check: the derate helps, by 10%

The early derate of 0.9 on the macro's timing checks shortened its hold checks. The ``-cell_check`` derates were
removed, and the 10% stays on the macro's delays, which is what the 240 ps access time needs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - modes whose constraint check passes
     - 2 of 4
     - 4 of 4
   * - early sign-off sdc items
     - 34 of 38
     - 38 of 38
   * - setup WNS / TNS at the slow corner, func, ps
     - not measured
     - -9.6 / -32.6
   * - hold WNS, ideal clocks, ps
     - not measured
     - -10.7

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs left out. The
design file of the slice (``designs/hge_slice.json``) does not exist yet, so the early runs above were made with
a temporary design file outside the project. They ended in SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing. ``make hge_slice-early`` fails until the design file is committed. Routing congestion was not measured: the global route of the
placed slice wrote no congestion report.

The worst setup path runs from ``interp.z_parity`` through about 30 gates (a carry-save chain, an adder and the
rounding XNOR) into ``result.g_field[2].field[23]``. It needs a pipeline stage in the interpolator's final sum
and rounding before the result register.
