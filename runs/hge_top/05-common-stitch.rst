Common stitch on the top
========================

The top's own stitch script was dropped, and the chains are now stitched by the project's common script,
which also writes the chain description (``build/hge_top/scan_chains.json``). The common script orders
each chain from the placed scan pins, so it now runs after the full global placement, once the pins are
placed, instead of after the placement without pins. The scan swap still keeps the TAP and ``u_bypass_sync``
off the chains, and the common script refuses any scan flop on tck.

The stitch reported::

    scan_stitch: 3770 scan flops in 2 clock domains (core_clk 3709, fabric_clk 61)
    scan_stitch: 3770 flops in 12 chains of 314 to 315 (0.32% apart), 13 lockup latches (DLLx1_ASAP7_75t_R), longest hop 209.285 um

The structure check passed, and so did a shift through all 76 chains of the placed top with the four
slices::

    check_scan: PASS
    scan_shift_sim: PASS, 76 chains, 630 cycles shifted

A chain can start on fabric_clk
-------------------------------

The common script cuts one sequence of all flops, domain after domain, into bands. In the first run the 61
fabric_clk flops lay at the head of chain 70, so its scan_in port (timed on core_clk) entered a fabric_clk
flop. In the 1 GHz modes the crossing bound of 1.0 ns then took in the 4 ns input budget of the scan port::

    Startpoint: scan_in[70] (input port clocked by core_clk)
    Endpoint: u_control.u_ahb.u_core_ready_sync.stage$_DFF_P_
              (rising edge-triggered flip-flop clocked by fabric_clk)
    -3474.2   slack (VIOLATED)

With two domains, one band always begins or ends with a run of the other domain, so no setting of the common
script avoids it, and the chain that it hits moves with the placement (chain 73 in the later runs). A false
path from the scan inputs to fabric_clk was tried first. Sign-off's constrained check refused it, because it
removes the bound on a crossing::

    fail crossings/func: core_clk to fabric_clk: no bound on the paths to u_control.u_ahb.ahb_hrdata[12]$_DFFE_PP_/SI

The clock tree step now puts a core_clk lockup latch between the scan port and the head flop of any top
chain that starts off core_clk, as the stitch does at a domain change inside a chain. The latch holds no
bit, so the chain description stays valid, but it is not listed in it. A chain that ends on fabric_clk would
need the same at its scan_out, which the stitch has not produced so far.

.. list-table::
   :header-rows: 1

   * - figure
     - top stitch script (run 04)
     - common stitch
   * - chains, lengths
     - 12 of 314 to 315
     - 12 of 314 to 315 (0.32%)
   * - lockup latches
     - 2 between domains, 12 at the ends
     - 1 between domains, 12 at the ends, 1 at a chain head
   * - chain description
     - none
     - 12 chains, checked
   * - func setup slack after the tree, SS, chain head unlatched
     -
     - -3473.6 ps on scan_in[70]
   * - func setup slack after the tree, SS, chain head latched
     -
     - +118.9 ps

Not checked
-----------

The slice flow still stitches with its own script and writes no chain description, so the 64 slice chains in
the shift simulation came from a stitch of the slice's placed netlist by the common script in a scratch
build, not from the slice's GDS.
