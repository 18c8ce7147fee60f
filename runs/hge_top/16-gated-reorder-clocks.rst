Clock trees of the gated reorder macros
=======================================

This was the first layout of the netlist in which each reorder macro's read and write clock passes a clock
gate (commit c48d22c), built with the crosstalk repair of "Repair over the slices" switched off. It read
the slice views that the slice's flow wrote at 19:51 (``build/hge_slice/views``).

Failing figures
---------------

The clock-tree stage reported slack that no later stage confirmed::

    cts: func_ss    setup   -286.1 ps  tns   -75901.6 ps  hold   -359.8 ps
    cts_repair: func_ss    setup   -159.8 ps  tns   -59640.8 ps  hold   -143.6 ps
    cts_repair: 18188 cells, 2672.3 um2, hold buffers 287.1 um2 (10.74%)
    global_route: func_ss    setup     10.2 ps  tns        0.0 ps  hold     31.1 ps

The worst hold path ran from an input port with no clock latency at its launch::

    Startpoint: feat_ready (input port clocked by core_clk)
       0.0    0.0   clock network delay (propagated)
       0.0    0.0 ^ input external delay
     388.7  388.7   clock network delay (propagated)
            -150.2   slack (VIOLATED)

Diagnosis
---------

After the trees are built, the stage reads the SDCs again so that every port budget counts from the trees'
mean arrival at the port registers. The SDC names as reference the register whose arrival lies nearest that
mean, and in one session with all six scenes it picked
``u_reorder.g_ram[6].u_ram.bypass_data[15]$_DFF_P_/CLK``. That register sits behind the RAM-bypass clock
gate, which only scan_mode opens, so in func it has no clock and every port path started 0.4 ns early. Repair
then padded every input with hold buffers. A fresh session of global routing reads the SDCs before the test
modes get scenes and picks a register that func clocks, so its figures were right. The macros' new clock
gates brought the bypass registers nearest the mean, which is why earlier layouts did not show it.

The macro clock pins themselves hang on the register tree. Each gate sits on a leaf of core_clk and drives
one buffer to its macro, so at SS a macro's clock pin arrives at about 390 ps against a mean of 362 ps at the
registers, and at FF the write address into macro 0 meets hold by 67 ps.

With the repair moved to a session of its own, the stage met timing with 4.07% of hold buffers, but hold
repair after global routing then added 1,283 buffers for 116 ends that missed their 10 ps margin. By default
that repair also pads ends that already meet the margin. The table compares ways of running it on the same
clock-tree database.

.. list-table::
   :header-rows: 1

   * - hold repair after global routing
     - top cells
     - hold buffers
     - func_ff hold
     - func_ss setup
   * - every end, 10 ps margin
     - 17,082
     - 210.7 um2 (8.23%)
     - +9.9 ps
     - +127.9 ps
   * - every end, 5 ps margin
     - 17,176
     - 218.9 um2 (8.52%)
     - +10.6 ps
     - +129.2 ps
   * - ends that miss, 10 ps margin
     - 15,914
     - 108.3 um2 (4.41%)
     - +6.3 ps
     - +129.5 ps
   * - ends that miss, 15 ps margin
     - 16,552
     - 158.1 um2 (6.31%)
     - +7.3 ps
     - +126.8 ps

Fix
---

``flow/hge_top/cts.tcl`` builds the trees and saves them, and ``flow/hge_top/cts_repair.tcl`` repairs them in a
new session that reads the SDCs the way global routing does. Hold repair after global routing pads only the
ends that miss a 15 ps margin, because detailed routing and extraction took 4.5 ps off the worst hold of the
routed top in run 09. The option lives in ``tools/top.mk``.

.. list-table::
   :header-rows: 1

   * - stage
     - first layout
     - fixed flow
   * - clock trees, hold buffers
     - 287.1 um2 (10.74%)
     - 99.8 um2 (4.07%)
   * - global routing, top cells
     - 19,074
     - 16,552
   * - global routing, hold buffers
     - 330.5 um2 (12.10%)
     - 158.1 um2 (6.31%)

That layout routed with no marker, at +145.3 ps of setup in func_ss and +4.6 ps of hold in func_ff by the
flow's extraction. The final layout, rebuilt with the grid of "Power grid at peak", came to 16,193 cells with
5.11% of hold buffers.

Not checked
-----------

The hold-repair variants were compared at global routing only, on one clock-tree database. Sign-off timing
of the routed top is in "Power grid at peak".
