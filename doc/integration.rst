Andermatt-HGE integration notes
===============================

You integrate Andermatt-HGE as one hard macro, ``hge_top``, with its four ``hge_slice``
partitions inside. The block routes signals up to M7 and leaves M8 and M9 to its power mesh,
which takes supply from bumps on a 50 um pitch over the whole block. It holds a 30 x 30 um
keep-out for the SoC's process monitor and thermal sensor, centred on the block's vertical
axis and close to 70% of its height (x = 118.638 um, y = 249.290 um from the south-west
corner, with its edges at x = 103.638 and 133.638 um and y = 234.290 and 264.290 um; its
south edge stands 0.2 um above a row boundary). Inside the keep-out
the block places no cells and no M1 to M4 routing, while its M5 to M7 routes and its power
mesh pass over it.

The ports, registers and the rules that a testbench checks are specified in
*Andermatt-HGE interface*. The derivations behind the sizes are in *Andermatt-HGE
specification*, and scan and MBIST are described in *Andermatt-HGE test description*.

This page describes release 2.1, the block at 1.1 GHz for the SoC's faster bin with its idle
power recovered. It is a new tape-out of every mask and a drop-in for release 2.0, which kept
the outline, signal pins and supply pins of release 1.2, so you place it as you placed those
releases and keep the pins of the 1.2 abstract. Within core_clk it behaves as releases 2.0
and 1.2 cycle for cycle, and it has the same registers and identifiers.

The figures measured on layouts come from the layouts of the release build of commit 70f4a35
and the sign-off runs on them (run records "Release 2.1"). The tables marked as generated are
written by the project's scripts, as the last section explains.

Outline and pins
----------------

The top is the die. It is two slices tall with a 9.72 um channel between them, and slice,
spine and slice wide. The west slices are mirrored about the Y axis, so that every slice has
its pin edge towards the spine. The tables below come from release 2.1's layouts. The top's
outline, pins and supply pins are those of release 1.2.

.. include:: generated/pin_map.rst
   :end-before: .. slice-placement

.. include:: generated/pin_map.rst
   :start-after: .. slice-placement
   :end-before: .. pin-table-hge_top

The top's signal pins, by bus, with the span that each bus takes along its edge:

.. include:: generated/pin_map.rst
   :start-after: .. pin-table-hge_top
   :end-before: .. pin-table-hge_slice

The slice's pins, in its own coordinates, are needed only if you read the slice abstract.
This table is release 2.1's. The slice's pins can move along its edge from one release to
the next:

.. include:: generated/pin_map.rst
   :start-after: .. pin-table-hge_slice

Ports
-----

A budget is the input or output delay left to the SoC, counted from the mean clock arrival at
the block's port registers. The block closes the rest of the period inside. The budgets are
those of release 1.2, so at 1.1 GHz the block's own share of each core_clk port is 91 ps
smaller (*Andermatt-HGE specification*, section "Port budgets"). Each port is
characterized with a BUFx2_ASAP7_75t_R driver and a 5 fF load, so your driver must be no
weaker and your load no heavier.

.. list-table::
   :header-rows: 1
   :widths: 18 42 8 14 18

   * - interface
     - ports
     - edge
     - clock
     - budget
   * - samples in
     - smp_valid, smp_ready, smp_x, smp_y, smp_z [15:0], smp_tag [15:0]
     - south
     - core_clk
     - 400 ps
   * - features out
     - feat_valid, feat_ready, feat_data [511:0], feat_tag [15:0]
     - north
     - core_clk
     - 550 ps
   * - table load
     - tbl_valid, tbl_ready, tbl_addr [11:0], tbl_data [127:0]
     - south
     - core_clk
     - 500 ps
   * - AHB-Lite slave
     - ahb_hsel, ahb_haddr [11:0], ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
       ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata
     - west
     - fabric_clk
     - 1.0 ns
   * - TAP
     - tms, tdi, tdo
     - west
     - tck
     - 8 ns
   * - scan
     - scan_en, scan_mode, scan_in [75:0], scan_out [75:0]
     - south
     - core_clk in shift
     - 4 ns in shift
   * - clocks and resets
     - core_clk, core_rst_n (south), fabric_clk, fabric_rst_n, tck, trst_n (west)
     -
     -
     - see below

The sample, feature and table ports are valid/ready interfaces. ``feat_ready`` loads one flop
through a skid buffer, and ``smp_ready`` comes straight from a register. Scan ports carry data
only in shift. Their timing is relaxed in the 1.1 GHz modes, so hold scan_en and scan_mode at
0 in functional use. The slave reads only ``ahb_htrans[1]`` and the LEVEL_CFG fields of
``ahb_hwdata``, so the other bits of these two buses reach no register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - core_clk
     - 1.1 GHz (0.909 ns), 100 MHz in shift
     - asynchronous to the others, except in shift
   * - fabric_clk
     - 400 MHz, 100 MHz in shift
     - asynchronous to the others, except in shift
   * - tck
     - 50 MHz at most
     - asynchronous to the others

In shift, drive core_clk and fabric_clk from one tester source, because the chains cross
between the two domains and their lockup latches rely on a common edge.

A fabric_clk cycle is 2.75 core_clk cycles, against 2.5 in release 1.2. The wait states of
AHB transfers to core registers, the TAP's view of MBIST and the first sample that a
LEVEL_CFG write applies to can therefore differ from release 1.2 (*Andermatt-HGE
interface*, section "Clock ratio at the crossings").

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the insertion delay from each clock port to the clock pins of the registers
that the block's ports reach, and the skew among them, with both levels timed flat. For an
input port these are the registers that capture it, and for an output port those that launch
it. The scan registers include the first flop of every chain, inside the slices for chains 0
to 63, and the lockup latch at its end. The arrivals are taken with the extracted parasitics
and without the 5% OCV derate, at the active edge of each register. You need them to
balance your clock tree against the block, and the budgets above count from their mean.

The table below is release 2.1's. Its clock trees are built anew, so its arrivals differ from
release 2.0's, and you balance your tree against these.

.. include:: generated/port_clock.rst

In release 2.1 the registers of the samples and the table load sit behind clock gates that
smp_valid and tbl_valid enable, and the table counts each gate's clock pin among the
registers that these ports reach. A gate's clock pin comes about 115 ps (samples) and 96 ps
(table load) ahead of the registers behind it, because the tree takes the gate's delay out
above it, so the skew of those two rows (119.5 and 98.1 ps at SS) is that offset. The port
registers themselves spread over 9.8 ps (samples), 6.5 ps (table load) and 8.2 ps (features)
at SS, and sign-off's own figure for the skew at the port registers is 12.6 ps. The enables
are timed against the gate's earlier edge, within the budgets above, and sign-off's slack
passes in every mode at SS and FF. The spread of core_clk's scan row (21.6 ps) comes from
the first flops of the slice chains and the lockup latches.

Clock arrival at the table banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 each table bank's clock passes a gate beside the macro. The bank reads launch
from the macro's clock pin, so the flow holds each macro to its release 2.0 arrival against the
mean of the slice's register clock pins and lets it come earlier (the specification's section
"Idle power and clock gating"). The table gives each macro's arrival from the slice's clock
port and, in brackets, its offset from that mean, in ps, with the extracted parasitics of each
release's sign-off run and without the OCV derate (``make hge_slice-macro-inputs``). The
registers' mean lies at 180.4 ps at SS in release 2.0 and at 201.9 ps in release 2.1.

.. list-table::
   :header-rows: 1

   * - bank
     - release 2.0, SS
     - release 2.1, SS
     - release 2.0, FF
     - release 2.1, FF
   * - 0
     - 170.5 (-9.9)
     - 179.0 (-22.9)
     - 101.6 (-3.0)
     - 103.5 (-10.4)
   * - 1
     - 170.9 (-9.5)
     - 179.3 (-22.5)
     - 101.5 (-3.1)
     - 104.0 (-9.9)
   * - 2
     - 174.0 (-6.5)
     - 167.6 (-34.2)
     - 99.9 (-4.7)
     - 91.4 (-22.5)
   * - 3
     - 164.7 (-15.8)
     - 166.0 (-35.8)
     - 97.6 (-7.0)
     - 90.1 (-23.8)
   * - 4
     - 179.5 (-1.0)
     - 180.0 (-21.9)
     - 106.9 (+2.3)
     - 99.5 (-14.4)
   * - 5
     - 164.9 (-15.6)
     - 178.8 (-23.1)
     - 98.2 (-6.3)
     - 98.2 (-15.7)
   * - 6
     - 182.4 (+1.9)
     - 209.3 (+7.4)
     - 109.6 (+5.0)
     - 119.9 (+6.0)
   * - 7
     - 182.2 (+1.7)
     - 207.5 (+5.6)
     - 109.4 (+4.8)
     - 118.6 (+4.7)

Banks 6 and 7 come 5.5 and 3.9 ps later against the registers than in release 2.0 at SS, the
others 7 to 29 ps earlier. The bank reads keep +54.2 ps at SS in func and mbist (release 2.0:
+38.3 ps). The worst setup slack into any bank's inputs is +280.8 ps at SS, and the worst hold
slack +20.0 ps at FF (release 2.0: +269.2 and +20.6 ps).

Resets
------

Every reset is active low and may be asserted and released asynchronously. The block
synchronizes core_rst_n and fabric_rst_n in their domains. The resets need no order
between them, and each may be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clocks during the reset
     - what it clears
   * - core_rst_n
     - 20 ns (22 core_clk, 8 fabric_clk periods)
     - core_clk and fabric_clk running
     - encoding, reorder buffer, level configuration, MBIST
   * - fabric_rst_n
     - 20 ns (22 core_clk, 8 fabric_clk periods)
     - core_clk and fabric_clk running
     - AHB slave
   * - trst_n
     - 20 ns
     - tck may be stopped
     - TAP

A shorter core_rst_n or fabric_rst_n can leave a stale request in the clock-crossing
handshake, which can carry out an AHB write that was answered ERROR. At power-up, assert all
three resets together for at least 20 ns with core_clk and fabric_clk running. In scan_mode
the block takes core_rst_n and fabric_rst_n as synchronous inputs of their clocks.

Start-up
--------

After the resets are released, you bring the block up in this order:

1. Read STATUS until core_ready (bit 0) is 1.
2. Write LEVEL_CFG for each level whose reset value does not suit the scene.
3. Load the tables through the table-load port. All 16 levels take 4,096 beats (8,192 in the
   large-table part), one per cycle while no sample is in flight.
4. Stream samples.

A core reset leaves the tables loaded, so after one you repeat only steps 1 and 2.

Registers
---------

The AHB-Lite slave decodes 12 address bits on fabric_clk, and each register is a 32-bit word.
You write a register as a word. You can read it as a word, a byte or an aligned halfword,
and a narrow read returns the whole register. Fields, reset values and the ERROR cases are
on the interface page.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - access
   * - 0x000
     - ID
     - read
   * - 0x004
     - STATUS
     - read
   * - 0x010
     - MBIST_STATUS
     - read, core
   * - 0x014
     - MBIST_FAIL0
     - read, core
   * - 0x018
     - MBIST_FAIL1
     - read, core
   * - 0x100 + 4l
     - LEVEL_CFG[l], l = 0 to 15
     - read and write, core

Core registers are reached through a clock-crossing handshake and add wait states. While the
core is in reset they answer ERROR. A LEVEL_CFG write holds the bus until the samples in
flight have drained, which takes a few tens of core cycles.

TAP in a daisy chain
--------------------

The TAP has a 4-bit instruction register and the IDCODE 0x24847001, selected in
Test-Logic-Reset. Its instructions and data registers are listed in the test description.
Release 1.2 reads the same IDCODE, so the chain's identification cannot tell the two releases
apart. trst_n clears the TAP directly, without a release synchronizer, so the TAP steps with the
other TAPs of the chain from the first tck edge after trst_n rises. ``tdo`` changes on the
falling edge of tck. It is driven low outside Shift-IR and Shift-DR and never released, so
connect it to the next TAP's tdi or to a multiplexer, not to a bus with other TDO outputs.

Test
----

The block has 76 scan chains, all reached from its own scan ports. Scan capture and MBIST
run at 1.1 GHz. The chains of release 2.1 are placed and ordered anew, so the patterns of
releases 2.0 and 1.2 do not serve it, and its hand-off carries a new chain file to build them
from. Because the releases read the same IDCODE and ID, the SoC's own identification tells a
2.1 part from a 2.0 or 1.2 part. In release 1.2 a load, capture and unload took 631 cycles.
Release 2.1 adds clock gates, which your pattern generator must model as the test
description's section "Clock gates" says.

MBIST is started through the TAP and takes about 2,600 core_clk cycles. Keep core_clk at
1.1 GHz and core_rst_n high during a run, and reload the tables afterwards, because every
word reads 0 after it. The test description gives the chains, the clocking, the fail-bit map
and the machine-readable chain file.

Power
-----

The block has one supply domain, VDD and VSS. The slice's supply pins are its M6 straps,
which the top's M7 straps meet. The top's grid rises to an M8 and M9 mesh of 1.9 um straps,
6.25 um apart on each net with VDD and VSS alternating, and the SoC feeds it from bumps over
the whole block. The top's DEF lists VDD and VSS as special pins with the shapes given in the
outline table above, where the grid's straps reach the die edge.

Bumps
~~~~~

The mesh is built for one array of 16 um pads on a 50 um pitch with VDD and VSS in a
checkerboard, so the nearest bumps of one rail are 71 um apart. The pads must stand where
the drop analysis assumes them:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pad centres, x (um)
     - 18.638, 68.638, 118.638, 168.638, 218.638 (columns 0 to 4)
   * - pad centres, y (um)
     - 28.065 + 50r for rows r = 0 to 6, up to 328.065
   * - net of the pad in column c and row r
     - VDD where c + r is even (18 pads), VSS where it is odd (17 pads)
   * - feed in the drop analysis
     - five points along each M9 strap of the pad's net under the pad, two straps for a VDD
       pad and three for a VSS pad, 180 VDD and 255 VSS points in all

The feed points are written by ``flow/hge_top/bumps.py`` into the power configuration of the
top's sign-off (``signoff/hge_top.power.toml``). Drop in the package and in the bumps
themselves is outside the block's budget.

Idle power
~~~~~~~~~~

Release 2.1 gates each table bank's clock and the register groups that hold their value or
load only with valid data, so the block draws little while the SoC is between frames. Idle
means that every reset has ended, the levels are configured and the tables loaded, and then
no sample or table beat arrives, feat_ready is high, the AHB carries only IDLE transfers and
the TAP rests in Run-Test/Idle, with all three clocks running. The specification limits the
whole block to 20 mW at TT in that state. ``make idle-power`` simulates the final netlists in
such a window of 2,000 core cycles and takes the power at TT with the extracted parasitics of
both levels.

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0
     - release 2.1
   * - table banks (32)
     - 94.70 mW
     - 0.00 mW
   * - reorder macros (8), leakage apart
     - 0.00 mW
     - 0.00 mW
   * - clock network
     - 4.90 mW
     - 3.22 mW
   * - registers
     - 6.08 mW
     - 3.21 mW
   * - macro leakage
     - 5.16 mW
     - 5.16 mW
   * - standard-cell leakage
     - 0.08 mW
     - 0.09 mW
   * - total
     - 110.92 mW
     - 11.68 mW

The macro figures come from their typical-only Liberty and are estimates. A frame that starts
after idle needs no warm-up, because the gates open in the first cycle that loads a register
or reads a bank.

Peak power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Peak power is the sustained full-rate encode with every bank active. The specification limits
static drop to 3% per rail at 1.25 times peak power, which is 2.4% at peak, and shares it out
between the levels because their drops add. The shares are the same at 1.1 GHz. Release 2.1
takes its power and drop at 1.1 GHz on its own layouts, with the macro power floors of the
specification's section "Peak power", which scale those of release 1.2 with the frequency.

The figures below are release 2.1's, at 1.1 GHz, from the release build of commit 70f4a35.

.. list-table::
   :header-rows: 1

   * - level
     - share at peak
     - power
     - drop VDD / VSS
     - run
   * - ``hge_slice``, each
     - 0.3%
     - 34.31 mW over the full-rate phase (release 2.0: 34.68 mW)
     - 0.201% / 0.238%
     - slice release build
   * - ``hge_top``, with the slices
     - 2.1%
     - 155.68 mW over the full-rate phase (release 2.0: 158.11 mW)
     - 0.926% / 0.946%
     - top release build
   * - both levels added, worst rails
     - 2.4%
     -
     - 1.184%, which is 1.481% at 1.25 times peak
     - ``scripts/add_ir_drop.py`` on both runs

Both runs took power at TT over the workload's full-rate phase (3,974.4 to 6,668 ns of the
workload run), with every bank active. The locked testbench makes core_clk from half periods
that its 1 ps precision rounds to 455 ps, so the workload runs at 0.910 ns, against the
0.909 ns that sign-off times. Each table bank counts 3.09 to 3.12 mW from its Liberty clock
energy, over the floor of 2.75 mW, because the full-rate phase reads every bank in nearly
every cycle and its gate stays open. Each reorder-buffer macro counts 1.63 mW, whose clocks
are gated by their enables, and 0.22 mW added in the top's sign-off configuration, 1.85 mW in
all against the floor of 1.65 mW (``scripts/check_macro_power.py`` on the power reports of
both runs).

The top's worst drop on both rails falls at the supply pins of ``u_slice2`` (43.74 um, 268.1
to 268.5 um), as in releases 1.2 and 2.0. On the same grid, run record "Power grid at peak"
of the top found most of it in the M8 and M9 mesh between the slices' pin line and the bump
columns, and less than 1 mV in the M6 pins, the M7 straps and V6. The slice's own worst drop
falls at a core_clk tree buffer on VDD (``clkbuf_leaf_7_core_clk`` at 15.93, 96.39 um) and in
the logic channel on VSS (67.12, 128.52 um).

Spare cells
-----------

Each level carries spare cells for a change in the metal layers alone, in clusters of twelve
(one ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
``DFFHQNx1``, ``TIEHIx1`` and ``TIELOx1``, and two ``XOR2x1``, all of regular threshold). The
specification's section on spare cells gives the reasons for the mix. Every instance is named
``spare_cNN_KIND`` with its cluster's number, and every input of a cluster is on the net
``spare_cNN_tie0``, which the cluster's ``TIELO`` drives. The other outputs are open, and the
cells are dont_touch. The spare flip-flop is on no clock tree and no scan chain, so it takes no
part in the chain files, the timing views or MBIST.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - share of the logic cells
     - largest distance from a logic cell to a spare
   * - ``hge_slice``, each of four
     - 22
     - 264
     - 1.58%
     - 18.9 um
   * - ``hge_top``, own layout
     - 26
     - 312
     - 1.91%
     - 19.0 um

The figures are release 2.1's, from ``scripts/check_spares.py`` on the final layouts of the
release build of commit 70f4a35, with distances between cell centres. With four slices, the
block carries 1,368 spare cells, 1.64% of its 83,165 logic cells. The top's share is higher
than the slice's because its logic is spread along the spine and into the west channel, so
the reach of 20 um rather than the share of 1.5% sets its count. The plan takes as few
clusters as its search finds that keep that reach, and no cluster of the top can be dropped
without leaving a cell or a free site near one out of reach. A local search on the same
placement later found a cover of 25 clusters, which release 2.1 does not use. No spare stands in the keep-out,
within 5 um of it or of a lockup latch, or within a macro's 2 um halo. The pictures
``doc/images/hge_slice_spares.png`` and ``doc/images/hge_top_spares.png`` show the clusters
with the macros.

Release 2.1 places its spares anew, at about 1.5% with a reach of 20 um at both levels. The
top's plan also searches for three clusters that two can replace, which gives 26 clusters
where release 2.0 had 28. Its counts and distances come from its own layouts.

The spare flip-flop has no scan, so a register that a metal-only change builds from it is on
no chain. The specification's section on spare cells gives the netlists of a register with a
load enable and of a 2-bit compare from one cluster.

Revision 2 in release 1.2
-------------------------

Revision 2 is the metal-only change of the 1.1 top that release 1.2 carries, for the SoC's
second tape-out. Releases 2.0 and 2.1 have its function in the RTL and make every mask anew,
so nothing of the patch below carries over to them, and their cells, chains and masks are
their own.

Revision 2 reads the ID register as 0x48470002 and the IDCODE as 0x24847001, and answers
byte and halfword reads with the whole register (*Andermatt-HGE interface*, section "Narrow
reads in revision 2"). The change rewires six of the top's spare cells (NOR2, AOI21, NAND2 and AO22 of cluster
``spare_c20`` by the AHB slave's decode, AO22 and NAND2 of ``spare_c16`` by the read data and
the TAP) and moves 28 pins of 26 nets. Every cell, the fill, the pins and their order, the
outline, the clock trees and the four slices are those of 1.1, so you keep the 1.1 LEF, pin
map and slice views. The revision's own abstract is equal to the 1.1 abstract byte for byte.
No register is added, so the 76 chains, their lengths and their order are those of 1.1.

The masks that differ from 1.1 are M2 to M5 and V1 to V5, from a layer-by-layer XOR of the two
GDS files (``changed_masks.txt`` of the revision's hand-off folder). M1, M6 to M9, V6 to V8
and every base layer are unchanged.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final layouts into
``build/handoff/hge_slice/`` and ``build/handoff/hge_top/``. The four slices share one set of
``hge_slice`` views, and the top's views are built against them. A manifest in each folder
lists every file with the stage that made it. The views of release 2.1 replace those of
release 2.0 in full, and its chain files describe the new chains. The views of revision 2
(``build/handoff/hge_top_eco/``, with its mask list and the comparison of its abstract with
1.1's) belong to release 1.2 and are built from that release's commit, as the README says.

.. list-table::
   :header-rows: 1

   * - view
     - hge_slice
     - hge_top
   * - GDS
     - yes
     - yes, with the slices merged
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model
     - SS, TT and FF
     - SS, TT and FF
   * - netlist
     - final, with scan, with and without physical cells
     - final, with scan, with and without physical cells
   * - SPEF
     - SS, TT and FF
     - SS, TT and FF
   * - SDC
     - func, shift, capture, mbist
     - func, shift, capture, mbist
   * - chain file
     - chains 0 to 15 of one slice
     - all 76 chains

The SRAMs are the kit's fake macros, which have no GDS, so their cells are empty in the GDS
and LVS treats them as black boxes. Replace them with the production SRAMs of the same
outline and pins before tape-out.

Large-table part
----------------

The large-table part is a second macro for the SoC's premium headset, ``hge_top_large`` with
four ``hge_slice_large`` partitions inside, whose tables are twice as large. It has been
through its first full pass to GDS and sign-off, and its outline below is frozen with its RTL.
Its first release will be 3.0, with hand-off views of its own, and its pins may still move
until then. Its clocks, port
budgets, resets, registers, start-up, TAP and test are those of this page, with these
differences:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 2.1
     - large-table part
   * - outline
     - 237.276 x 355.860 um
     - 293.976 x 469.260 um
   * - keep-out centre, on the vertical axis
     - y = 249.290 um
     - y = 328.670 um, 70% of the height
   * - signal pins
     - those of release 1.2
     - the same sides, placed anew
   * - table load
     - ``tbl_addr [11:0]``, two 64-bit words a beat
     - ``tbl_addr [12:0]``, one 128-bit word a beat
   * - full table load
     - 4,096 beats
     - 8,192 beats
   * - ID register, IDCODE
     - 0x48470002, 0x24847001
     - 0x48480003, 0x34848001
   * - peak power at 1.1 GHz, with the macro floors
     - 155.68 mW
     - about 234 mW (estimate)

The block still routes signals up to M7 and takes its supply from bumps on a 50 um pitch over
the whole die, and it must still draw at most 20 mW at idle. The bump sites follow from its own
floorplan. *Andermatt-HGE interface*, section "Large-table part", gives the port formats.

Estimates
---------

Both SRAM macros have a Liberty view for the typical corner only, which every corner reads,
with a 10% derate on their timing. These figures rest on it and are estimates:

* every timing result through an SRAM, at every corner, in the slice's and the top's timing
  models and in the sign-off runs
* the macro power, and with it the peak power and the IR drop of both levels
* the clock arrivals at the port registers, in part, because the SRAM clock pins hang on the
  register trees and load them with their typical pin capacitance

The outline, pins, bump sites, chains and MBIST run length do not depend on the SRAM views.

Open items
----------

Release 1.2 is signed off at both levels. The large-table part is not signed off, and its
pins, figures and hand-off views are not yet released. The
route by which the process monitor and thermal sensor connect through the block's M5 to M7
over the keep-out is not yet agreed with the SoC team.

Regenerating the tables
-----------------------

Run these from the repository root on the final layouts. Each writes its table under
``doc/generated/`` with the layout that you name in its header.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - command
     - writes
   * - ``python3 scripts/pin_map.py --layout 'the layouts of commit <sha>'``
     - outlines, supply pin shapes, slice placement and pin tables, from
       ``build/hge_top/final/hge_top.def`` and ``build/hge_slice/final/hge_slice.def``
   * - ``python3 scripts/port_clock.py --layout 'the layouts of commit <sha>'``
     - the clock arrival table, at SS, FF and TT

``port_clock.py`` times the flat design with each corner's libraries, the final netlists and
extracted parasitics of both levels as the sign-off runs of the slice and the top export them
(``build/signoff/hge_slice_full`` and ``build/signoff/hge_top_full``), and the func
constraints of the top. It runs OpenSTA's ``sta``, or the timer that the project's checks use
when ``CHECKS_TIMER`` is set. It fails where an interface reaches no register at some corner
or a session stops.
