Andermatt-HGE integration notes
===============================

You integrate Andermatt-HGE as one hard macro, ``hge_top``, with its four ``hge_slice``
partitions inside. The outline of the routed block is 237.276 x 356.130 um.
The block routes signals up to M7 and leaves M8 and M9 to its power mesh, which takes supply
from bumps on a 50 um pitch over the whole block. It holds a 30 x 30 um keep-out for the SoC's
process monitor and thermal sensor, centred on the block's vertical axis at 70% of its height
(x = 118.638 um, y = 249.291 um from the south-west corner, with its edges at x = 103.638
and 133.638 um and y = 234.291 and 264.291 um). Inside the keep-out the block
places no cells and no M1 to M4 routing, while its M5 to M7 routes and its power mesh pass
over it.

The ports, registers and the rules that a testbench checks are specified in
*Andermatt-HGE interface*. The derivations behind the figures below are in
*Andermatt-HGE specification*.

Ports
-----

A budget is the input or output delay left to the SoC, counted from the mean clock arrival at
the block's port registers. The block closes the rest of the period inside. Each port is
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
only in shift. Their timing is relaxed in the 1 GHz modes, so hold scan_en and scan_mode at
0 in functional use.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - core_clk
     - 1.0 GHz, 100 MHz in shift
     - asynchronous to the others, except in shift
   * - fabric_clk
     - 400 MHz, 100 MHz in shift
     - asynchronous to the others, except in shift
   * - tck
     - 50 MHz at most
     - asynchronous to the others

In shift, drive core_clk and fabric_clk from one tester source, because the chains cross
between the two domains and their lockup latches rely on a common edge.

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
     - 20 ns (20 core_clk, 8 fabric_clk periods)
     - core_clk and fabric_clk running
     - encoding, reorder buffer, level configuration, MBIST
   * - fabric_rst_n
     - 20 ns (20 core_clk, 8 fabric_clk periods)
     - core_clk and fabric_clk running
     - AHB slave
   * - trst_n
     - 20 ns
     - tck may be stopped
     - TAP

A shorter core_rst_n or fabric_rst_n can leave a stale request in the clock-crossing
handshake, which can carry out an AHB write that was answered ERROR. At power-up, assert all
three resets together for at least 20 ns with core_clk and fabric_clk
running. In scan_mode the
block takes core_rst_n and fabric_rst_n as synchronous inputs of their clocks.

Start-up
--------

After the resets are released, you bring the block up in this order:

1. Read STATUS until core_ready (bit 0) is 1.
2. Write LEVEL_CFG for each level whose reset value does not suit the scene.
3. Load the tables through the table-load port. All 16 levels take 4,096 beats, one per cycle
   while no sample is in flight.
4. Stream samples.

A core reset leaves the tables loaded, so after one you repeat only steps 1 and 2.

Registers
---------

The AHB-Lite slave decodes 12 address bits on fabric_clk, and each register is a 32-bit word.
Fields, reset values and the ERROR cases are on the interface page.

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

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - instruction register
     - 4 bits, Capture-IR loads 0001
   * - IDCODE
     - 0x14847001, selected in Test-Logic-Reset
   * - BYPASS
     - 1 bit, code 1111 and all unused codes
   * - MBIST
     - code 1000, 42-bit register
   * - SCAN_CFG
     - code 1001, 1-bit register

trst_n clears the TAP directly, without a release synchronizer, so the TAP steps with the
other TAPs of the chain from the first tck edge after trst_n rises. ``tdo`` changes on the
falling edge of tck. It is driven low outside Shift-IR and Shift-DR and never released, so
connect it to the next TAP's tdi or to a multiplexer, not to a bus with other TDO outputs.

MBIST
-----

MBIST runs March C- on all 40 SRAMs at core speed and takes about 2,600 core cycles after the
samples in flight have left. Keep core_clk at 1.0 GHz and core_rst_n high during the run.

1. Load the MBIST instruction (1000).
2. Shift a value with bit 0 set and pass Update-DR. The run starts, and done and all fail
   bits clear.
3. Poll the status through the MBIST register with bit 0 shifted as 0, or read
   MBIST_STATUS over AHB, until done is 1.
4. Read the fail bits from the MBIST register or from MBIST_FAIL0 and MBIST_FAIL1.
5. Reload the tables before you stream samples again.

The MBIST register shifts out ``{fail[39:0], done, running}``, running first. Fail bit 8s+b
belongs to bank b of slice s and bit 32+2s+k to reorder-buffer macro k of slice s. A macro has
passed only when done is 1 and its fail bit is 0. Note that a value shifted with bit 0 set
while polling starts a new run once the current one has ended. A core reset aborts a run and
clears its status.

Scan
----

The block has 76 chains. Chain k of slice s runs from ``scan_in[16s+k]`` to
``scan_out[16s+k]``, and the top's chains are 64 to 75. Each chain ends in a DLLx1 lockup
latch, so scan_out changes on the falling edge, and the top's chains also have a lockup latch
wherever they change clock domain. The flops are SDFHx1 cells with a QN output, so the data
inverts at each flop along a chain. The chain lengths, balanced within 2% at each level, are
entered here after scan insertion, together with the chain description that gives each
chain's flops in shift order and its inversions.

For a scan test:

1. Load SCAN_CFG through the TAP, with bit 0 set if the SRAMs are to be bypassed in capture.
2. Set scan_mode to 1 and keep it there for the whole test.
3. Shift at 100 MHz with scan_en at 1, and capture at speed with scan_en at 0.

The TAP is not on the chains and keeps its state through shift. Keep trst_n high during the
test, because it clears SCAN_CFG.

Power
-----

The block has one supply domain, VDD and VSS. It expects bumps on a 50 um pitch over its whole area
with VDD and VSS in a checkerboard, and its M8 and M9 mesh is built for that array. Its static
drop, counted from the bumps, stays within 2.4% at peak power, which is 3% at 1.25 times peak.
Drop in the package and the bumps themselves is outside that budget. Peak power is the
sustained full-rate encode. The 40 SRAMs draw 130 mW of it, and the total comes from the
power run on the workload.

Hand-off views
--------------

The Makefile builds the views below for each level. The four slices share one set of
``hge_slice`` views.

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
     - SS and FF, per mode
     - SS and FF, per mode
   * - netlist
     - final, with scan
     - final, with scan
   * - SPEF
     - maximum RC at SS, minimum RC at FF
     - maximum RC at SS, minimum RC at FF
   * - SDC
     - func, shift, capture, mbist
     - func, shift, capture, mbist

The SRAMs are the kit's fake macros, which have no GDS, so their cells are empty in the GDS
and LVS treats them as black boxes. Replace them with the production SRAMs of the same outline
and pins before tape-out. Their Liberty views exist only for the typical corner, so the block
is timed with a 10% derate on them, and each timing and power figure that rests on them is an
estimate.

Not signed off yet
------------------

No level has reached sign-off. Both levels have been built to GDS and signed off in every
mode at SS and FF, and the items below are open. The pending list in ``signoff/`` holds
each with its figure.

* Static IR drop at peak power is 0.42% in the slice against its 0.3% share and 6.3% in the
  top against 2.1%, so you must not yet plan the block's supply against the 3% limit.
* LVS of the top reports n-wells without a tap inside the slices.
* Flat timing across the hierarchy fails in capture mode at SS.

Two points stay open whatever the run shows. The SRAM figures are estimates, as the views
above explain. The route by which the process monitor and thermal sensor connect through
the block's M5 to M7 over the keep-out is not yet agreed with the SoC team.
