Revision 2 on the 1.1 top
=========================

The SoC asked for two changes on the 1.1 tape-out database, in metal only: the identifiers
of revision 2 (ID 0x48470002, IDCODE 0x24847001) and byte and halfword reads that return the
whole register. The RTL change is three lines: the two constants and a ``narrow_read`` term
that the slave's size check accepts for reads (``eco/rtl.patch``).

Synthesis of the patched copy with the 1.1 settings gave 10,720 cells against 10,714. The
register-by-register comparison of the two synthesized netlists (``make hge_top_eco-cones``)
found exactly ten points that differ: bits 28 and 29 of the TAP's data register, bits 0 and
1 of ``ahb_hrdata``, and the slave's three state bits, ``ready_q``, ``error_q`` and
``request``. Their cones in the 1.1 final netlist gave the patch. The size error of 1.1 is
one net (``_09753_``, an OR5 of hsize and haddr[1:0]), the local-read decode ``_06132_`` and
the state terms ``_06166_`` (IDLE or ERROR_SECOND with an address phase) and ``_06170_``
(REQUEST with the acknowledge) are exact in every state, and Capture-DR of IDCODE is the
single net ``_09950_``. Each change below holds in every state, so it matches the
resynthesized netlist and not only the reachable states.

Patch
-----

``eco/rev2_gates.txt`` lists the changes. ``scripts/eco_patch.py`` took each gate from the
nearest free spare of its kind in the 1.1 layout:

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - change
     - cell
     - connection
   * - narrow size
     - ``spare_c20_nor20``
     - NOR2 of hsize[2] and hsize[1] (``net607``, ``net606``)
   * - narrow lane
     - ``spare_c20_aoi210``
     - AOI21 of hsize[0] and haddr[0], with hwrite (``net605``, ``net591``, ``net618``)
   * - not a narrow read
     - ``spare_c20_nand20``
     - NAND2 of the two
   * - size error
     - ``spare_c20_ao220``
     - AO22 as AND of ``_09753_`` and the NAND2, its B inputs on the cluster's tie-low. Its
       output takes pin C of ``_16571_`` (the address error) from ``_09753_``.
   * - ID bit 0 reads 0
     - ``_12946_`` (AO32)
     - A1 to tie-low and B2 from ``_06127_`` to ``net595`` (haddr[2]), so the term is
       haddr[2] and core_ready under the local-read decode
   * - ID bit 1 reads 1
     - ``spare_c16_ao220``
     - AO22 of ``_06170_`` with ``_06179_`` (core_rdata[1]) and of ``_06166_`` with ``_06128_``
       (hit_id under the decode), into A1 of ``_12998_``, whose A3 moves from ``_06180_`` to
       ``net2621`` (not in reset)
   * - IDCODE bit 29 captures 1
     - ``spare_c16_nand20``
     - NAND2 of ``_09986_`` and ``_09950_`` into D of ``dr_shift[29]``
   * - IDCODE bit 28 captures 0
     - ``_16785_`` (OA331)
     - C1 from ``_09950_`` to ``net32``, the tie-high net of ``dr_shift[27]``'s set pin, 0.9 um
       away

Six spares are used (two NAND2, one NOR2, one AOI21, two AO22), 28 pins move and 26 nets
change pins. No register was needed, so the spare flop, which has no scan, stays unused.

The patched netlist agreed with the resynthesized one at all ten points on 1,048,576 random
input rows each, where the 1.1 netlist differed in 12 to 6,551 of them::

    u_control.u_ahb.state[0]$_DFF_P_        before 12     patched 0
    u_control.u_ahb.ahb_hrdata[0]$_DFFE_PP_ before 6551   patched 0
    eco_cones: PASS, the patched netlist agrees at every point

Layout
------

``flow/hge_top_eco/route.tcl`` reads the final 1.1 database, moves the pins, and the router's
session that follows edits routes the changed nets, keeping the unchanged parts of their
wires. It took 26 s on 8 threads, with no violation left and no cell moved.

The first runs kept the changed nets on M2 to M4, to touch fewer masks. The router then
rerouted three neighbouring nets for room (``_06224_``, ``net3137``, ``net909``), 29 in all
against the plan's 26, and still tapped the hwrite net on its M6 trunk. M2 to M5 and M2 to M6
also gave 29. With the layers left free it rerouted exactly the 26 nets of the plan, and the
XOR of the two GDS files shows fewer changed masks:

.. list-table::
   :header-rows: 1

   * - layers of the changed nets
     - nets rerouted
     - changed masks
   * - M2 to M4
     - 29
     - M2 to M6, V1 to V5 (10)
   * - free
     - 26
     - M2 to M5, V1 to V5 (9)

The first sign-off of the layout also counted one cell added. It was the spare TIEHI that the
patch then tied bit 28 with: sign-off counts a cell with no connected pin as absent from the
start netlist. The patch now takes the nearest tie-high net of the logic instead, and the
cell stays unconnected.

The worst slack of every scene is that of 1.1, because no changed path is the worst. At the
AHB slave's six control registers (the three state bits, ``ready_q``, ``error_q`` and
``request``) the worst setup slack at SS stayed within 0.1 ps of 1.1's, at 900.5 to
1,042.3 ps, and the worst hold slack at FF rose by up to 1.2 ps, to 35.6 ps and more. These
were timed by the router's timer on extracted wires, outside sign-off.

Sign-off
--------

Sign-off's ``frozen`` check holds the base layers, ports, pins and their order, the outline
and the clock trees of the 1.1 final DEF, and V0, V6 to V9 and the pad layer. The check keeps
unchanged the layers that it lists, so the layers that the change may touch are those left
out. Its goals hold cells added, moved and removed at 0 and nets rerouted at 26.

The whole run in the working build, with the 1.1 levels as released, recorded its figures
and signed revision 2 off::

    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS hge_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its bench ran the twelve runs of ``eco/design.json`` on the revision-2 RTL and, in gatesim,
on the resynthesized and the final netlists. Coverage stayed at 99.3% of lines and 98.7% of
branches, and the mutant draw, its verdicts and its survivors are those of 1.1 (26 of 30, 18
of 20). ``make own-checks-eco`` then passed on the same layout: flat timing in every mode at
SS and FF with the unchanged slices, the IR sum, scan structure and a shift through all 76
chains, the cell shares, the four-state reset run on the revision-2 RTL, MBIST on the
revision-2 netlist clean and with planted faults, the macro power and the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision 2
   * - setup / hold, worst of four modes at SS and FF
     - +166.6 / +13.7 ps
     - +166.6 / +13.7 ps
   * - flat setup / hold with the slices
     - +34.1 / +10.7 ps
     - +34.1 / +10.7 ps
   * - IR at peak, top and sum of both levels
     - 0.870%, 1.055%
     - 0.870%, 1.055%
   * - power over the full-rate phase, TT
     - 144.0 mW
     - 144.0 mW
   * - signal wire
     - 287,803 um
     - 287,973 um (+170)
   * - cells added, moved, removed, resized
     - none
     - 0, 0, 0, 0
   * - nets rerouted
     - none
     - 26
   * - spares used
     - none
     - 6 of the top's 456
   * - changed masks
     - none
     - M2 to M5, V1 to V5

Clean checkout
--------------

``make signoff`` ran in a fresh clone with ``build/`` empty, from commit 373161d. It built
both 1.1 levels equal byte for byte to those of the 1.1 release build, then stopped at the
patch step, whose log folder did not exist in an empty build. With that fixed (7bec064) it
went on in the same build, and the checkout took 2af8382, which adds only the recorded
figures, before the tops' runs. The slice's run, then the two tops' side by side, gave::

    SIGNOFF PASS hge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS hge_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Revision 2's record check passed, so the clone reproduced the figures of the first run. Every
own check of both tops then passed (``signoff/reports/own_checks_eco.txt``), and ``make
handoff`` built the three sets of views. Revision 2's abstract equals 1.1's byte for byte, and
its manifest names the changed masks M2, V1, V2, M3, V3, M4, V4, M5 and V5.

The new checks failed on their bad inputs (``make masks-failures hge_top_eco-failures``)::

    move_one_cell: moved scan_out_buffer_685056 (BUFx2_ASAP7_75t_R) from (89.640, 0.540) to (89.694, 0.540) um
      failed as expected: base layer changed: Active drawing 11/0
      failed as expected: cannot read after tests/cases/masks/not_a_gds.gds as GDS
      failed as expected: has no cell hge_nothing
      failed as expected: the patched netlist differs from the changed
      failed as expected: no net no_such_net in the layout

What was not run: the bench does not tighten the settling time after a fabric reset to the
two cycles that the interface now states (design review row R3), and the cone check is a
random one (row R12), whose proof is left to sign-off's equiv and rtl checks.
