Exception assertions
====================

The multicycle paths inside one clock and the slice's case analysis on the RAM bypass were checked by
``hge_tb_exceptions``, bound into ``hge_top`` and ``hge_slice``, in the twelve runs of ``hge_tb`` on the RTL
and in the scan shift simulations of the final netlists of both levels. The checker and its bind file were
added to the file lists by hand for these runs, because the bench's file lists do not yet name them.

Results
-------

.. list-table::
   :header-rows: 1

   * - simulation
     - scan ports, edges with scan_en high
     - resets, edges in scan_mode (core_clk / fabric_clk)
     - RAM bypass, changes in scan_mode a slice
     - misses
   * - ``hge_tb``, twelve runs
     - 0
     - 1,000 / 400 in ``+test=tap``, 7,260 / 2,904 in ``+test=mbist``
     - 2 in ``+test=tap``, 1 in ``+test=mbist``
     - 0
   * - scan shift simulation, slice
     - 394
     -
     - 0
     - 0
   * - scan shift simulation, top with four slices
     - 630 at the top and at each slice
     - 630 / 630
     - 1
     - 0

Every bench run ended in BENCH PASS. The TAP, MBIST and workload runs gave the same counts when the bench was
built by Verilator, as sign-off builds it. No run of the bench raises scan_en, so the scan-port assertions are
checked only in the scan shift simulations, which shift at 100 MHz with scan_mode and scan_en high. The reset
and bypass assertions are checked in the parts of the TAP and MBIST runs that run in scan_mode, where the
resets stay high and the bypass bit changes only with the slices empty.

The first top simulation reported one ``core_reset_held`` miss at 5 ns, 0 ns after its launching edge. The
checker's reset block read the edge time that the scan block had already moved at the same edge. Each block now
keeps its own edge time, and the miss went away.

Bad inputs
----------

``scripts/exception_cases.py`` runs the checker alone on ``tests/cases/checks/exceptions/exceptions_tb.sv``. The
good input passes with every assertion checked, and each bad input fails on its own assertion alone::

    EXCEPTIONS exceptions_tb.exceptions.scan_in_held: scan_in[0] taken at 41.900 ns, 1.200 ns after its launching edge, under 10.0 ns
    EXCEPTIONS exceptions_tb.exceptions.scan_out_held: scan_out[0] taken at 41.700 ns, 1.200 ns after its launching edge, under 10.0 ns
    EXCEPTIONS exceptions_tb.exceptions.g_resets.core_reset_held: core_rst_n taken in scan_mode at 52.700 ns, 1.200 ns after its launching edge, under 10.0 ns
    EXCEPTIONS exceptions_tb.exceptions.g_resets.fabric_reset_held: fabric_rst_n taken in scan_mode at 56.450 ns, 2.700 ns after its launching edge, under 10.0 ns
    EXCEPTIONS exceptions_tb.exceptions.g_bypass.bypass_held: scan_ram_bypass changed in scan_mode at 45.500 ns with 1 samples in the slice

Not checked
-----------

The top's scan shift simulation failed 4 of its 76 chains (64, 69, 73 and 74, about 150 mismatches each). Its
chain description had since been rewritten by a newer build of the top than the final netlist, so the chains
were not judged here. The window assertions do not depend on the chain contents. No simulation shows an unload
after a capture pulse, and the bench was not run on the netlists with the checker bound.

Bench and scan-simulation wiring
--------------------------------

Added to the bench's file lists with its bind file, the checker failed sign-off's design check
("2 places where the bench reaches inside the design: tb/hge_tb_exceptions_bind.sv:3 bind hge_top,
tb/hge_tb_exceptions_bind.sv:23 bind hge_slice"). The bench now instantiates it on the top's own ports, which
checks the reset windows and the top's scan-port windows in every bench run, and the bind files
(``tb/hge_tb_exceptions_bind_top.sv``, ``tb/hge_tb_exceptions_bind_slice.sv``) are compiled only into the scan
shift simulations, where the slices' own scan ports and bypass bit are seen. On the layouts of the top's run
17 and the slice's run 12, design and bench pass at both levels, and the top's shift simulation reports each
slice's scan ports checked at 630 core_clk edges and the top's resets at 630 edges of each clock, with no
miss.
