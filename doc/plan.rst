Andermatt-HGE specification
===========================

Andermatt-HGE is the multiresolution grid feature encoder of the headset SoC. It takes a
stream of 3-D sample positions from the ray marcher, looks each sample up in 16 grid levels
and sends one 512-bit feature vector per sample to the neural-rendering MLP engine, in
sample order. At each level the eight corners of the cell that holds the sample are read
from SRAM tables and blended by trilinear interpolation into two 16-bit features. The block
is implemented in ASAP7. Release 2.1, which this page specifies, is closed at 1.1 GHz
(core_clk at 0.909 ns) for the SoC's faster bin, as release 2.0 was, and draws far less power
while it is idle. It is a new tape-out of every mask and a drop-in for release 2.0. Release
2.0 and the 1.0 GHz releases 1.1 and 1.2 stay buildable from their own commits.

The same repository builds a second part for the SoC's premium headset, the large-table part,
whose slices hold tables twice as large. Release 2.1 is the base part. What the large part
changes is in section "Large-table part" at the end of this page. The rules of the other
sections hold for both parts unless that section says otherwise, and their measured figures
are the base part's.

The design has two levels. ``hge_slice`` is a hardened partition, placed four times as
``u_slice0`` to ``u_slice3``. ``hge_top`` is the top, and its logic outside the slices sits in
a central spine. Slice s serves levels s, s+4, s+8 and s+12, so level l belongs to
slice l mod 4 and is local level l div 4 there. The ports, registers, formulas and ordering
rules are settled in *Andermatt-HGE interface*, called the interface page below. This page
does not repeat them, and where a statement here seems to differ, the interface page is
right.

The sizing parameter is ``LANES`` in the package ``hge_pkg``, the number of corners that a
slice interpolates per cycle. It is planned at 8 and accepted from 4 to 8. It is set in the
package only, never as an instance parameter, because a hardened block is instantiated
without parameters.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - limit
   * - core_clk
     - 0.909 ns (1.1 GHz) in func, capture and mbist
   * - throughput on the scene workload
     - at least 88% of LANES/32 samples per cycle
   * - sample-to-vector latency without bank conflicts
     - at most 24 core_clk cycles
   * - setup and hold
     - met in func, shift, capture and mbist, at SS and FF, with 5% OCV
   * - SLVT cells
     - at most 25% of cells
   * - hold buffers
     - under 8% of cell area
   * - static IR drop
     - at most 3% per rail at 1.25 times peak power
   * - scan chains
     - balanced within 2% at each level, full load and unload under 50,000 cycles
   * - MBIST
     - passes on the final netlist
   * - idle power, whole block at TT
     - at most 20 mW
   * - peak power over the workload's full-rate phase at TT, base part
     - at most 34.85 mW for a slice and 158.9 mW for the top with its slices, 0.5% over
       release 2.0
   * - peak power over the workload's full-rate phase at TT, large part
     - at most 2% above the first full pass's sign-off figure at each level, set at the
       large part's RTL freeze

Compatibility with releases 2.0 and 1.2
---------------------------------------

Release 2.1 is a drop-in for release 2.0. Its function, identifiers, ports and pins are
release 2.0's, and within core_clk it is the same cycle for cycle at the ports. Its clock
gates stop registers and macros only in cycles in which they would not load, so no port
sees a difference. Its scan chains are placed and ordered anew, so release 2.0's patterns
do not serve 2.1, and the hand-off carries a new chain description. The rest of this
section, written for release 2.0 against release 1.2, holds for 2.1 as well.

Release 2.0 is a drop-in for release 1.2 in the SoC. Its function is revision 2's, which is
now in the RTL and the reference model rather than a patch, and within core_clk it is the
same as release 1.2 cycle for cycle at the ports:

* a conflict-free latency of 20 core_clk cycles
* LANES at 8 and a peak of LANES/32 samples per cycle, 275 Msample/s at 1.1 GHz
* the same ports, registers and identifiers (AHB ID 0x48470002, TAP IDCODE 0x24847001),
  with byte and aligned halfword reads answered OKAY with the whole register

The equivalence holds within core_clk only. fabric_clk and tck keep their frequencies, so a
fabric_clk cycle is now 2.75 core_clk cycles instead of 2.5. AHB and TAP response counts,
and the sample from which a configuration write applies, therefore depend on the clock
ratio and can differ from release 1.2 within what *Andermatt-HGE interface* allows (section
"Clock ratio at the crossings").

The top's outline, its signal pins (names, positions, layers, sizes and order) and its
supply pins are those of release 1.2. The flow reads them from a committed pin placement,
so the SoC keeps its floorplan and the 1.2 abstract's pins. The slice keeps its outline,
and its pins and macros may move inside it.

The scan chains are placed and ordered anew, so the patterns of release 1.2 do not serve
2.0, and the hand-off carries a new chain description. Because the block keeps revision 2's
identifiers, a 2.0 part is told apart from a 1.2 part by the SoC's own identification, not
by IDCODE or the ID register.

Function
--------

Level configuration
~~~~~~~~~~~~~~~~~~~

Each level has a scale s (0 to 15), a dense bit and a hash size t, held in LEVEL_CFG. A
dense level stores its vertex grid directly and is allowed only for s of 3 or less. A hashed
level stores 2^t entries, with t from 3 to 11. After reset, level l has s = l, levels 0 to 3
are dense and all levels have t = 11, so each slice holds one dense coarse level and three
hashed fine levels. You can make a second level of a slice dense by giving it s of 3 or
less.

Level scaler
~~~~~~~~~~~~

The scaler takes each coordinate as unsigned Q0.16 and shifts it left by s. The s bits that
leave the top give the lower cell corner x, and the next 8 bits give the fraction f, with
zeros filled in below bit 0. The upper corner is x + 1. The scaler is one pipeline stage.

Index unit and banks
~~~~~~~~~~~~~~~~~~~~

Every level, dense or hashed, puts vertex (x, y, z) in bank ``{z[0], y[0], x[0]}``. The
eight corners of a cell are all combinations of x or x+1, y or y+1 and z or z+1, so they
always have eight different parities and hit eight different banks. Corner (dx, dy, dz) of
a cell whose lower corner has parity p reads bank ``{dz, dy, dx} XOR p``.

Within the bank, the entry index j comes from the halved coordinates, by the dense or the
hashed formula of the interface page. The word is j[7:2] and the lane, the 16-bit entry
within the 64-bit word, is j[1:0]. The SRAM address is the level's slot in the slice
(l div 4) followed by the word, so each level owns 64 words in each bank, 2,048 entries
over the eight banks.

The hash multiplies by 433 and 1941, the low 11 bits of the primes 2654435761 and 805459861
given in "Instant Neural Graphics Primitives with a Multiresolution Hash Encoding",
section 3. Because j is taken modulo at most 2^8, the index unit keeps only the low 8 bits
of each product, which makes each product a sum of a few shifted copies of an 8-bit value.
A dense index stays below 125. The index unit takes two stages.

Bank scheduler and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler holds the corner requests of two levels, the older first, and grants each
bank to one request per cycle. A table write takes its two banks for one cycle ahead of any
read. The younger level uses the banks that the older level and the write leave free.

The grant register is the SRAM address register. The macro captures the address at the next
edge, and in that access cycle the read data pass the 8-to-1 return crossbar and the lane
select into the interpolator's input register. A copy of the grant, delayed one cycle and
duplicated per bank column, steers the crossbar. Dense and hashed gathers share the same
crossbar.

Interpolator and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator takes LANES corners per cycle from the corner stream, across level
boundaries, with one accumulator for each of two levels. Per axis the upper corner weighs f
and the lower one 256 - f, and a corner weighs the product of its three axis weights. Each
feature is the sum of weight times INT8 feature over the eight corners, rounded to signed
Q8.8 as the interface page states. The eight weights add up to exactly 2^24, so the sum lies
in [-2^31, 127 · 2^24] and a 32-bit signed accumulator is just wide enough. The interpolator
has three stages.

Top functions
~~~~~~~~~~~~~

The top accepts a sample when the reorder buffer has a free slot and all four slices have queue
credit. It allocates slots in order and broadcasts the coordinates and the slot to all four
slices. Each slice writes its 128-bit result into its pair of reorder-buffer SRAMs at
that slot, and the top retires slots in order once all four slices have written them.

The table-load router takes 128-bit beats from the SoC DMA. A beat holds two whole words for
banks 2p and 2p+1 of the slice that owns the level, so a word is never partly written,
which the 256x64 macro needs because it has no write mask.

Per-level configuration lives in the core_clk domain. A LEVEL_CFG write stops the sample
input, drains the slices, applies the value and then completes the AHB transfer. The
AHB-Lite slave runs on fabric_clk and reaches the core registers through a request and
acknowledge handshake. A synchronized core-ready flag tells it whether the core is out of
reset. Writes must be whole words. A byte or aligned halfword read is served as a word read
of the same register and returns the whole register with OKAY.

The TAP (IEEE 1149.1, on tck) has the IDCODE, BYPASS, MBIST and SCAN_CFG instructions. MBIST
control starts the five engines, waits for the samples in flight and collects the 40 fail
bits.

Pipeline
--------

Latency is counted from the edge that accepts a sample to the first edge at which its vector
is valid. The stages below assume no bank conflict and ``feat_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - LANES = 8
     - LANES = 4
   * - top input register and broadcast
     - 2
     - 2
   * - slice input register and sample queue
     - 2
     - 2
   * - level scaler
     - 1
     - 1
   * - index unit
     - 2
     - 2
   * - bank scheduler grant
     - 1
     - 1
   * - SRAM address
     - 1
     - 1
   * - SRAM read and return crossbar
     - 1
     - 1
   * - interpolator, first level
     - 3
     - 4
   * - remaining three levels of the slice
     - 3
     - 6
   * - slice result and output register
     - 1
     - 1
   * - reorder buffer write, read and output register
     - 3
     - 3
   * - total, against the limit of 24
     - 20
     - 24

With LANES = 4 each level takes two cycles in the interpolator, and the total reaches the
limit with no margin. LANES therefore stays at 8 unless the cell count forces it down.

Throughput
~~~~~~~~~~

A sample needs 16 levels times 8 corners, which is 32 corner reads in each slice. The four
slices work on the same sample in parallel, and each interpolates LANES corners per cycle,
so a sample leaves every 32/LANES cycles and the peak is LANES/32 samples per cycle. At
LANES = 8 that is one sample every four cycles, 275 Msample/s at 1.1 GHz, which is the rate
at which the MLP engine of the SoC's faster bin consumes vectors. The eight banks deliver eight reads per cycle, so
the banks do not limit the peak.

Because the eight corners of any cell sit in eight different banks, two corners of one
level never compete for a bank. Successive levels do not compete either, because one level
fills the eight banks in one cycle, once a cycle at LANES = 8 and once in two cycles at
LANES = 4. The only bank conflicts are therefore table writes, which take two banks for one
cycle ahead of reads.

Table writes while samples are in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While any accepted sample has not yet left, the router accepts at most one beat in 16
cycles. At LANES = 8 a beat takes two of the eight bank slots of the slice that owns its
level in one cycle. A beat costs the slice that owns its level up to one cycle, whether or
not a younger level waits, so with all beats aimed at one slice throughput is at least
15/16, 93.8% of LANES/32, above the target of 88%. At LANES = 4 the interpolator uses only
half of the bank slots, and writes fill the idle ones at no cost.

Without the limit, a DMA stream in address order at one beat per cycle keeps the same two
banks of one slice busy for 64 cycles at a time, holds encoding near 3% of peak, and keeps a
LEVEL_CFG write waiting for its drain. With the limit, a full reload of all 16 tables (16
levels times 4 pairs times 64 words, 4,096 beats) takes 4,096 cycles with no sample in
flight and 65,536 cycles while encoding.

Reorder buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

At peak, 20 cycles of latency at 0.25 samples per cycle keep 5 samples in flight, and 24
cycles at LANES = 4 keep 3. The 64 slots of the reorder buffer therefore cover bank
conflicts and long stalls of ``feat_ready``. Each slice queue holds 8 samples, 32 cycles of
slice work at LANES = 8, which is longer than the credit loop from the top through the slice
input register and back.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - words x bits
     - ports
     - outline (um)
     - count
     - place
   * - level tables
     - fakeram_256x64
     - 256 x 64
     - one read/write, no write mask
     - 16.72 x 42.0
     - 8 per slice, 32
     - slices
   * - reorder buffer
     - fakeregfile_64x64
     - 64 x 64
     - one read, one write
     - 8.36 x 28.0
     - 8, one pair per slice
     - spine

A table word holds four 16-bit entries. Both macros have all signal pins on one M4 edge and
block M1 to M4 over their area.

Each macro is instantiated only inside a wrapper. The wrapper holds the BIST input
multiplexers on the SRAM side of the grant register, so they stay off the read path. It also
holds the RAM-bypass multiplexer on the read data, which in scan_mode with the SCAN_CFG
bypass bit set replaces the read data with the data on the write port, so that the logic
around the macro can be tested in capture. The BIST comparators tap the read data without
loading the crossbar.

The kit's simulation model of fakeregfile_64x64 has the ports of a single-port RAM, unlike
its LEF, so the project writes its own model from the LEF and Liberty pins (rclk, wclk,
ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out). The reorder buffer
always writes whole words with wmask_in at all ones.

Both macros have only a typical Liberty view. They are timed with a 10% derate on their cell
delays, so the 218 ps read access of the 256x64 macro is timed as 240 ps. Neither has a GDS,
so the GDS merge allows empty fake cells and LVS treats them as black boxes. Timing
and power figures that rest on these views are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func, capture, mbist
     - shift
     - setup / hold uncertainty
   * - core_clk
     - 0.909 ns
     - 10 ns
     - 30 / 10 ps
   * - fabric_clk
     - 2.500 ns
     - 10 ns
     - 75 / 10 ps
   * - tck
     - 20 ns
     - 20 ns
     - 200 / 20 ps

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - what it times
   * - func
     - 0
     - 0
     - functional paths, MBIST engines idle
   * - shift
     - 1
     - timed
     - chains and the scan_en tree at 100 MHz
   * - capture
     - 1
     - 0
     - at-speed capture, test multiplexers in their test position
   * - mbist
     - 0
     - 0
     - BIST engines driving the SRAMs at 1.1 GHz

Each mode is closed at SS (0.63 V, 100 C) and FF, with 5% OCV. In func, capture and mbist
the three clocks are asynchronous to each other, and scan capture and MBIST run at the full
1.1 GHz. In shift the tester drives core_clk and fabric_clk from one source, so the
constraints time them together, and the lockup latches carry the hold margin where a chain
changes domain.

Every path between core_clk and fabric_clk or tck, and every asynchronous reset input, is
bounded at one core_clk period, 0.909 ns, with no hold check. That covers core_rst_n and
fabric_rst_n in func and mbist and trst_n in every mode.

Port budgets
~~~~~~~~~~~~

A budget is the input or output delay left outside the block, counted from the mean clock
arrival at the port registers. The top's external budgets stay as they were at 1.0 GHz,
because they are the neighbours' logic and wires, so the block's own share of every core_clk
port shrinks by 91 ps. The share below is the period less the budget and the 30 ps setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside
     - share inside at 0.909 ns
     - share inside at 1.0 ns (release 1.2)
   * - samples in, ``smp_ready``
     - core_clk
     - 400 ps
     - 479 ps
     - 570 ps
   * - table load, ``tbl_ready``
     - core_clk
     - 500 ps
     - 379 ps
     - 470 ps
   * - features out, ``feat_ready``
     - core_clk
     - 550 ps
     - 329 ps
     - 420 ps

The AHB-Lite ports (1.0 ns on fabric_clk), the TAP pins (8 ns on tck) and the scan ports
(4 ns in shift at 100 MHz) are timed on clocks that keep their periods, so their shares do
not change.

The slice's registered ports are re-split inside the new period as 545 ps outside and 364 ps
inside the slice, 60% and 40% of the period as 600 and 400 ps were of 1 ns. The slice's own
constraints set 545 ps as the input and output delay of every registered port, so a path
from a pin to its port register, or from a port register to its pin, has 364 ps less the
30 ps uncertainty. The top's route between a slice pin and its own registers has the 545 ps.
The reset and BIST control pins take the same 545 ps, although they are not registered at
the pin. The slice's scan ports are budgeted at 4 ns in shift, as the top's are.

Signals cross between the domains by the schemes below. Each synchronizer is a two-flop
synchronizer inside a wrapper.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - AHB request, with address and data held stable
     - fabric_clk
     - core_clk
     - request level, synchronized
   * - acknowledge, with read data held stable
     - core_clk
     - fabric_clk
     - acknowledge level, synchronized
   * - core ready
     - core_clk
     - fabric_clk
     - level, synchronized
   * - MBIST start
     - tck
     - core_clk
     - toggle or level, synchronized
   * - MBIST running, done and fail bits, for the TAP
     - core_clk
     - tck
     - running and done synchronized, the done synchronizer cleared by the TAP's start request and in
       Test-Logic-Reset, fail bits held on tck while the synchronized done is high
   * - SCAN_CFG bypass bit
     - tck
     - core_clk
     - static in capture, set before scan_mode rises
   * - core_rst_n, fabric_rst_n
     - port
     - own domain
     - reset synchronizer

Resets
------

Each domain has its own reset input, active low and asynchronous at the port. core_rst_n
and fabric_rst_n pass a two-flop synchronizer in their domain and then act as
synchronous resets, because no ASAP7 scan flop has an asynchronous reset. The TAP is cleared
directly by trst_n through non-scan DFFASRHQNx1 flops, with no release synchronizer, so that
it steps with the other TAPs of a daisy chain.

A core reset alone stops encoding. The samples in flight are lost with their vectors, apart
from a vector taken before ``feat_valid`` falls. ``smp_ready`` and ``tbl_ready`` are low, and
``smp_ready`` stays low after the reset until the slices have returned their credits. The
level configuration returns to its reset values, and an MBIST run is aborted with its status
cleared. The tables keep their contents. The fabric side sees core ready fall and answers ERROR for the core
registers until it rises again, while ID and STATUS stay readable.

A fabric reset alone affects only the AHB slave. It drops a pending request, answers ERROR
for every access whose address phase falls while its synchronized reset is asserted, and
leaves encoding, table loads and the core registers alone. A LEVEL_CFG write cut by it
can take effect or not.

A trst_n assertion alone puts the TAP in Test-Logic-Reset with IDCODE selected and clears
SCAN_CFG. It needs no tck edge and touches nothing in the other domains. An MBIST run that
it started goes on.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset of one domain must last until the other domain's side of a pending AHB request has
been cleared too. Otherwise the domain that leaves reset first can take a stale request or
acknowledge, and a write that was answered ERROR can still take effect. A level passes a
two-flop synchronizer within three edges of the receiving clock, one to catch it and two
stages. The clearing time is the reset synchronizer of the resetting domain (three edges of
its clock), the crossing of its cleared flag to the other domain (three edges of the other
clock), one edge of the other clock for that side to respond, and the crossing back (three
edges of the resetting clock).

.. list-table::
   :header-rows: 1

   * - reset
     - resetting clock
     - other clock
     - clearing time
   * - fabric_rst_n
     - 6 x 2.5 ns
     - 4 x 0.909 ns
     - 18.6 ns
   * - core_rst_n
     - 6 x 0.909 ns
     - 4 x 2.5 ns
     - 15.5 ns

Both resets are held for the longer time rounded up to whole fabric_clk periods:
**20 ns, which is 8 fabric_clk periods and 22 core_clk periods**, with both clocks running.
This is the same 20 ns as in release 1.2, where it was 20 core_clk periods. One figure for
both keeps the testbench and the SoC's reset controller simple. trst_n is
asynchronous and needs no clock, and 20 ns (one tck period) is given as its minimum for the
SoC's reset controller.

In scan_mode the reset port feeds the synchronizer's last stage directly, so each domain's
reset always leaves a scan flop, and the tester drives it as a synchronous input in shift
and capture.

Floorplan
---------

Slice
~~~~~

A slice is a 2:1 rectangle at 54% utilization, counting standard cells after scan insertion
plus macros over the core area. With 24,000 cells at an assumed mean of 0.12 um² after scan
insertion, the cells take 2,880 um². The eight banks take 8 x 16.72 x 42.0 = 5,618 um².
The sum, 8,498 um², over 0.54 gives 15,737 um², and a 2:1 outline of that area is about
**89 x 178 um** (estimate). The long edge faces the spine and holds all pins.

The banks stand in two columns of four, 168 um tall, that face a central logic channel where
the scheduler, crossbar and interpolator sit. The column on the pin side is mirrored, so
that the pins of all macros face the channel, and it stands at least 20 um in from the pin
edge. That 20 um strip holds the port registers, the front end (sample queue, scaler and
index unit), the lockup latches and the banks' hold buffers. Across the slice width this
leaves about 33 um for the channel, which is 89 um less the 20 um strip, two 16.72 um
columns and about 2 um at the far edge.

Pins are on M6 along the spine-facing edge, samples and table load at the south end and
results at the north end. A slice has 413 pins, which use 15% of the 2,781 M6 tracks on a
178 um edge at the 0.064 um pitch. Slice inputs and outputs are registered
within 20 um of its pin, except clock, reset, scan and BIST controls. Signals route on M2 to
M6.

Top
~~~

The die is two slices tall with a 10 um channel between them, and slice, spine and slice
wide: 2 x 178 + 10 = 366 um by 89 + 56 + 89 = 234 um (estimate). ``u_slice0`` (south-west)
and ``u_slice2`` (north-west) are mirrored about the Y axis, and ``u_slice1`` (south-east)
and ``u_slice3`` (north-east) are not.

The spine's width is set by the keep-out and by what stands beside it, not by utilization.
It is 30 um of keep-out plus two 13 um strips, 56 um in all. Each strip takes one column of
four reorder-buffer macros (8.36 um) with a band of about 4.6 um for the cells at their
pins, which face outwards because the keep-out allows no cells and no M4 routing. From south
to north the spine holds the input stage, broadcast and table-load router, the
configuration, the AHB slave, TAP and MBIST control, then the keep-out with the
reorder-buffer columns beside it, and at the north end the output stage.

The 30 x 30 um keep-out is centred on the spine's axis at 70% of the die height (y = 256
um), beside the reorder buffer and the output stage, where the switching is densest. It
holds no cells and no M1 to M4 routing, so the south slices' result buses pass it on M5 to
M7. The spine has 875 M7 tracks, and these buses need about 270.

The top's own cells (14,000 at 0.12 um², 1,680 um²) and the reorder macros (1,873 um²) fill
about 17% of the spine's 20,496 um² (estimate). The floorplan script reports slice and spine
utilization on each placed run.

Samples and table loads enter on the south edge, and feature vectors leave on the north
edge. AHB, TAP, fabric_clk, fabric_rst_n, tck and trst_n enter through the west channel
between the two west slices, on M4 and M6. That channel, 9.72 um wide in the layout, offers
202 M4 and 151 M6 tracks for 93 pins. core_clk and core_rst_n enter on the south edge. The top routes signals
on M2 to M7, and M8 and M9 carry power only.

Size at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~

LANES is 8, the largest value that the requirements accept. The first synthesis of the
full design at the slow corner gave the counts below, from the run records "Constraints on
the placed slice" and "Top scan chains".

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - registers
     - placed cells, taps aside
   * - ``hge_slice``, each of four
     - 13,423
     - 3,147
     - 14,895
   * - ``hge_top``, own logic
     - 10,680
     - 3,831
     - 16,762
   * - whole block
     - 64,372
     -
     - 76,342

The block comes out near 64,000 synthesized cells, below the estimate of 110,000. The
slice's interpolator blends one axis at a time at full precision, which gives exactly the
specified result with far fewer cells than eight weight products per corner. LANES cannot
be raised above 8 to close the gap, and no logic is added to reach a size, so LANES stays
at 8. Both levels stay under their ceilings of 48,000 and 28,000 cells.

The slice outline at 54% utilization is then 87.2 x 172.5 um (core 85.2 x 170.4 um), close
to the planned 89 x 178 um, because the eight banks take most of the area. The top's
spine was widened from 56 to 58 um so that the strips beside the keep-out are 14 um wide
(run record "Spine width"). Routing then moved the reorder-buffer columns 2.16 um clear of
the slices and put every macro origin on its pin-layer pitch, so the routed spine is
62.3 um wide and the die 237.276 x 356.130 um, with the keep-out from x = 103.638 to
133.638 um and y = 234.291 to 264.291 um. The outline is frozen at RTL freeze. That die is
84,501.10 um², 0.1 um² over the frozen outline's goal of 84,501 um², so the channel between the
north and the south slices was later taken one row under its largest, 9.72 um, for a die of
237.276 x 355.860 um (84,437.0 um²). The keep-out then stands from y = 234.290 to 264.290 um,
with its south edge 0.2 um above a row boundary.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ed70dd0, after the first full pass of both levels to GDS and
sign-off. The frozen outlines are 87.48 x 173.07 um for the slice (core 85.43 x 170.91 um,
54% utilization at the outline) and 237.276 x 356.130 um for the top, whose core is its die. After the freeze, an
RTL change needs a reason from a report, a review or a failing test, written in its commit.

Release 2.0 keeps both outlines, the slice's frozen one and the top's die of 237.276 x
355.860 um with release 1.2's pins. Its RTL takes revision 2's change, and it may move logic
between existing pipeline stages to close timing at 1.1 GHz, but it never adds a cycle.
Each such change cites the path report that calls for it and gets one independent reading,
which the design review records. No stage has moved so far, so the pipeline table above
stands as it is.

Spare cells
~~~~~~~~~~~

From release 1.1 both levels carry spare cells, so that a later fix can be made in the metal
layers alone. They stand in clusters of one fixed mix of twelve cells, all in the kit's
regular threshold. The mix covers the two changes that a small control fix most often
needs, and one cluster can build both at once. The kit has no MUX2, so AO22 stands in for it,
and its flip-flop has only an inverted output (QN).

* A register ``q`` with a load enable ``en`` and data ``d``: NOR2(``en``, QN) gives the hold
  term, AO22(``en``, ``d``, hold, hold) drives D, and the inverter turns QN into ``q``.
* An equality compare of two 2-bit fields: two XOR2 into the AOI21, used as a NOR2 with one
  AND input on the TIEHI.

The NAND2, OAI21 and buffer are left for the condition that drives such a change, or for a
synchronous clear. The spare flip-flop has no scan, as the mix prescribes, so a register that
a change builds from it is on no chain. The sign-off of such a change must count it as a flop
without scan.

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - use
   * - ``INVx2``
     - 1
     - the register's output from QN, or a polarity
   * - ``BUFx2``
     - 1
     - repeater or hold delay on a rewired net
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - gating, and the NOR2 gives a register's hold term
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - conditions of two or three terms, and the AOI21 ends a 2-bit compare
   * - ``XOR2x1``
     - 2
     - bit compares
   * - ``AO22x1``
     - 1
     - 2:1 mux
   * - ``DFFHQNx1``
     - 1
     - a register bit, without scan
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants. The TIELO also ties the cluster's own inputs.

The clusters are placed after detailed placement, on free sites that a script finds by query.
Distances are between cell centres, from a logic cell to the nearest spare cell of any kind.
Every logic cell, and every free site within 12 um of one, must have a spare within 19 um,
because the clock tree and repair later add about 15% more cells, some where no logic stood.
The script covers these points with as few clusters as it finds: a greedy cover, then every
cluster dropped whose points the others reach, then two clusters replaced by one wherever a
single site reaches all that the rest leave out. It then adds clusters where the most logic
cells share the fewest spares, until the spares reach 1.5% of 1.2 times the placed logic
cells. The twelve cells of a cluster stand side by side in one row where a free run is wide
enough. Where the logic is too dense for that, the flip-flop takes a free site and the other
cells the free slots nearest it, and only the flip-flop's own reach is counted for the cover.
No spare stands within 2 um of a macro (the macro halo), and none within 5 um of the keep-out
or of a lockup latch, whose neighbourhood at the pin edge is left to the scan-out and hold
buffers. At placement the script keeps 15 um from the latches, because repair moved one of
them 12.3 um. Every input of a cluster is on its TIELO output and every other output is open.
The cells are dont_touch and fixed against later legalization. The chains are stitched before
the spares are placed, and the spare flip-flop's clock is tied, so it is on no clock tree and
no chain.

A slice's logic lies in the channel and the pin strip, which a few clusters cover at 20 um,
so there the share sets the count. The top's logic runs along a spine of 62 x 356 um, around
the keep-out, and into the west channel, so there the reach sets the count and the share
comes out higher. The run record "Spare cells" gives the counts and distances of each level.

Release 2.0 keeps the spares at about 1.5% with a reach of 20 um at both levels. The top
leaves out the clusters that stand closer together than the reach needs, which raised its
share to 2.75% in release 1.2.

A metal-only change is written as a list of gate changes against the release's final
netlist. The patch script takes each gate from the nearest free spare of its kind, ties a
constant input to the nearest tie net of the logic rather than to a spare tie cell, and the
router routes again only the nets whose pins change. Release 1.2 made revision 2 this way
from six cells of two of the top's clusters (*Andermatt-HGE integration notes*, section
"Revision 2 in release 1.2").

Power
-----

Each slice has followpin rails on M1 and M2, M5 and M6 straps, and a macro grid of M5 straps
over the banks' M4 supply pins. Over the logic channel between the bank columns the M5 straps
stand at half the pitch, because the channel's clock buffers draw the most current per rail.
Its supply pins are the M6 straps, 0.288 um wide every 5.4 um
for each net across the whole slice. The top adds M7 straps down to the slices' M6 and to the
spine's grid, and an M8 and M9 mesh under the bumps.

Static IR drop is limited to 3% per rail at 1.25 times peak power. Drop scales with current,
so the limit at peak power is 3% / 1.25 = 2.4%. Because the drops of the two levels add, the
budget is split as 0.3% inside a slice and 2.1% in the top, which is 14.7 mV of the 0.7 V
supply. The top takes the larger share because its mesh carries the whole block's current from
the bumps. The shares are the same at 1.1 GHz. Release 1.2's measured drops at peak (0.185%
in the slice and 0.870% in the top), scaled by 1.1, give about 0.20% and 0.96% (estimate).

Peak power
~~~~~~~~~~

Peak is the sustained full-rate encode with every bank active, so both levels take their power
over the workload's full-rate phase (``peak_start_ns`` to ``peak_end_ns``). By the macros'
Liberty clock energy, a 256x64 macro clocked every cycle draws 2.97 mW at 1.1 GHz (2.7 mW at
1.0 GHz), and each port of a 64x64 macro 2.96 mW (2.69 mW). Each reorder macro's write and read
clocks are gated to the cycles that use them. At the full rate a slice writes its pair once per
sample and the top reads every macro once per sample, one cycle in four, so a reorder macro
draws 1.48 mW of clock power (1.35 mW at 1.0 GHz) and 0.13 mW of leakage.

Every macro must count at least 2.75 mW (256x64) or 1.65 mW (64x64), the requirements'
2.5 mW and 1.5 mW at 1.0 GHz scaled with the frequency. A reorder macro's 1.61 mW falls
short of its floor, so ``power.macro_mw`` in the top's sign-off configuration adds to each
reorder macro (0.2 mW in release 1.2, which covers the new floor too), and a project script
checks each macro's figure in the power report against the floor.

The budget below is release 1.2's estimate before layout at 1.0 GHz, from the slice's own
run at peak and the top's cells of its earlier runs. At 1.1 GHz the switching power rises
with the clock and the leakage does not, so the peak rises by at most a tenth, to about
159 mW and 227 mA per rail (estimate).

.. list-table::
   :header-rows: 1

   * - part
     - peak power
   * - four slices, 31.5 mW each
     - 126 mW
   * - eight reorder macros, 1.68 mW each with the 0.2 mW added
     - 13.4 mW
   * - other top cells and the clock trees
     - about 5 mW
   * - total, per rail at 0.7 V
     - 144.4 mW, 206 mA

The bumps form one array on a 50 um pitch over the whole block, with VDD and VSS in a
checkerboard, so the nearest bumps of one rail are 71 um apart. The 84,501 um² die holds
5 x 7 bumps, 18 for VDD and 17 for VSS, and each bump feeds a site of 5,000 um² of its rail. At
release 1.2's peak the mean current is 11.3 mA per VDD and 12.0 mA per VSS bump. Over a slice the
power density is 2.08 uW per um² (2.97 uA per um²), so a site there draws 14.9 mA, and the mesh
is sized for that. At 1.1 GHz these currents rise by at most a tenth.

Idle power and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 lowers the power of the 1.1 GHz grade while the SoC is between frames. Idle
means that every reset has ended, all 16 levels are configured and the tables loaded, and
then no sample is offered, feat_ready is high, no table beat arrives, the AHB carries only
IDLE transfers and the TAP sits in Run-Test/Idle, with all three clocks running. The whole
block must draw at most 20 mW at TT in that state, and its peak over the workload's
full-rate phase may exceed release 2.0's by at most 0.5% (34.85 mW for a slice, 158.9 mW for
the top with its slices).

Release 2.0 drew 110.92 mW at idle (run record "Idle power of release 2.0" of the top).
Each table bank's macro charges 1.345 pJ on every clock edge whatever its enable, so the 32
banks, clocked in every cycle, drew 94.7 mW of it. The rest was clock-pin power of the
registers (6.08 mW), the clock trees (4.90 mW) and the macros' leakage (5.16 mW), and no
data toggled. Standard-cell leakage at TT is under 0.1 mW, so a threshold swap would recover
almost nothing, and none is made.

.. list-table:: Idle budget, whole block at TT
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - part
     - release 2.0
     - budget
     - release 2.1
     - means
   * - table banks, clock
     - 94.70 mW
     - 0.1 mW
     - 0.00 mW
     - bank clock gates
   * - reorder macros, clock
     - 0
     - 0
     - 0
     - gated since release 1.0
   * - macro leakage
     - 5.16 mW
     - 5.16 mW
     - 5.16 mW
     - none, fixed
   * - clock trees
     - 4.90 mW
     - 5.0 mW
     - 3.22 mW
     - gates, which stop the leaves behind them
   * - registers
     - 6.08 mW
     - 6.0 mW
     - 3.21 mW
     - register-group gates
   * - standard-cell leakage
     - 0.08 mW
     - 0.1 mW
     - 0.09 mW
     - none
   * - total
     - 110.92 mW
     - 16.4 mW, under the limit of 20 mW
     - 11.68 mW
     -

Each table bank's clock is gated in its wrapper (``hge_sram_256x64``) by the macro's chip
enable from whichever port is selected, the functional port or the BIST port, with scan_en
as the test enable. A macro's read data holds while its clock is stopped, so no cycle moves.
An ICGx1 alone would give about 346 ps of slew into the macro's 25 fF clock pin at SS
against the pin's limit of 227 ps. The gate is therefore an ICGx1 behind ``hge_clock_gate``
that drives only a buffer of the clock tree, which the tree builder places beside the
macro's clock pin and which gives the pin a sharp edge.

The bank reads launch from the macro's clock pin, so a pin that arrives later than in
release 2.0 takes its delay from their margin. The tree builder balances each macro behind
its gate against the registers, with the gate's delay taken out above it. Its skew limit
still lets a macro arrive up to about 30 ps later against the registers than in release 2.0.
After the tree is built, each macro's arrival is therefore compared with its release 2.0
arrival against the mean of the register clock pins at SS, and a macro that comes more than
10 ps later has its gate's clock input moved one level up the tree. That brings it about one
buffer's delay earlier, 20 to 40 ps. An early macro clock costs only setup slack at the
macro's inputs, which had at least +269.2 ps in release 2.0, and adds hold margin there.
``make hge_slice-macro-inputs`` reports each macro's arrival and the worst setup and hold
slack into its inputs.

Register groups are gated where they hold their value for long stretches or load only with
valid data. Each gate is an ICGx1 behind ``hge_clock_gate``, with scan_en as its test
enable. Each gate's enable includes the group's synchronous reset, because a gate that is
shut during reset would keep the old value. No group here is cleared by another domain's
reset. A gated register loads on every edge that its gate passes, so its value is the same
as with the load enable that the gate replaces.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 18 34 8 40

   * - level
     - group
     - registers
     - gate enable
   * - slice
     - table bank macro clocks, one gate each
     - 8 macros
     - the macro's chip enable, functional or BIST
   * - slice
     - BIST address, background and compare (``bist``)
     - 138
     - the engine running
   * - slice
     - BIST fail flags
     - 8
     - reset, start or a compare
   * - slice
     - scheduler's older and younger level slots
     - 202
     - the slot taking a level that will be valid
   * - top
     - sample port registers (``u_input``)
     - 64
     - smp_valid
   * - top
     - sample broadcast to the slices
     - 54
     - a sample accepted
   * - top
     - table-load port registers (``u_router``)
     - 140
     - tbl_valid
   * - top
     - routed table beat
     - 138
     - a beat accepted
   * - top
     - level configuration (``u_cfg``)
     - 144
     - reset or a configuration applied
   * - top
     - request payload
     - 15
     - reset or a request taken in IDLE
   * - top
     - core read data
     - 32
     - a read decoded
   * - top
     - reorder slot flags (``u_reorder``)
     - 256
     - reset, a retire under way or a slice result
   * - top
     - reorder head
     - 70
     - reset or a retire

These groups come on top of those that release 2.0 already gated: the slice's sample, table
and write registers at its pins, its queue entries, gather, interpolator and result stages,
the reorder macros' ports and tags, and the top's skid and output stages. The TAP stays
ungated. It is off the chains and keeps its instruction and SCAN_CFG through shift, which a
gate opened by scan_en would break, and its 60 registers on the 50 MHz tck draw only a few
microwatts.

Sheet and via resistance
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's technology LEF gives no resistance for any layer. The drop analysis therefore takes
0.401 ohm per square on M7 and the same for M8 and M9, 8.2 ohm for each V6 and V7 cut and 6.3 ohm
for each V8 cut. You can see these values in the drop analysis script of every sign-off run.

Grid
~~~~

The drop analysis feeds each block's current into the midpoint of every one of its supply pins,
a slice's 45 mA at 32 points on the line x = 43.74 um of the slice, and a reorder macro's
current at the middle of each of its 18 VDD and 19 VSS M4 rails. The grid script therefore finds these
midpoints from the pins and puts straps right beside them. The M8 and M9 straps are counted from
the bump sites that ``flow/hge_top/bumps.py`` computes from the floorplan, and the same script
writes the sign-off sources onto them.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - placed by
   * - M9, vertical
     - 1.9 um, 17 to a bump pitch (2.941 um apart), nets alternating, each net every 5.882 um
     - the first bump column: the strap on a column's centre line is VDD on even columns
   * - M8, horizontal
     - as M9
     - the first bump row
   * - M7, vertical
     - a VDD and a VSS strap of 0.544 um with 0.256 um between them, the pair every 10.7 um
     - the midpoint of the slices' supply pins, one pair on each slice's midpoint
   * - M5 over each reorder macro
     - 0.312 um, a VDD and a VSS strap 0.144 um apart, the pair every 2.16 um
     - the midpoint of the macro's M4 supply rails
   * - M5 and M6 in the spine
     - 0.12 um and 0.288 um, each net every 5.4 um
     - the rows

Because 17 straps span one bump pitch, the net of the strap on a pad's centre line changes from
one column or row to the next. A pad then covers three straps of its own net in half the sites
and two in the others. The drop analysis takes five source points on each of those straps, spread
over the pad, so a bump feeds the mesh through 10 or 15 points and never through one.

The via stacks below the mesh are these. V8 joins M8 and M9 with 16 x 17 cuts (0.023 ohm) at
every crossing of one net, 5.882 um apart each way. V7 joins M7 and M8 with 24 x 7 cuts (0.049
ohm). V6 joins the top's M7 to the slices' M6 pins and to the spine's M6 with 3 x 7 cuts
(0.39 ohm) at a cut pitch of 78 by 80 nm. Over the reorder macros, V4 joins the M5 straps to the
macro's M4 rails, V5 and V6 lead up to the macros' own M7 straps every 2.16 um, and V7 joins these to
M8 directly.

Computed drop
~~~~~~~~~~~~~

Each net's straps on M8 or M9 cover 1.9 of every 5.882 um, so each layer has 1.24 ohm per
square for one net. The drop is worked out at peak, over a slice, where a site draws the most.

.. list-table::
   :header-rows: 1

   * - part of the path
     - how it is computed
     - drop
   * - mesh, spreading from the pad
     - 14.9 mA x 1.24 ohm / 2 pi x (ln(40 um / 8 um) - 1/2)
     - 3.2 mV
   * - mesh, from a slice's pin midpoints to the bump columns 25 um away
     - 45 mA x 1.24 ohm x 25 um / (2 x 173 um)
     - 4.0 mV
   * - V8 and V7 at the crossings
     - under 0.08 ohm each, a few mA each
     - 0.3 mV
   * - M7 from the M8 crossing to the slice pin, at most 2.9 um, and 3.6 um one way at the
       south and north edges, where no VDD M8 strap lies outside the pin
     - 0.7 mA x 0.74 ohm/um x 2.9 um, and 1.4 mA x 0.74 ohm/um x 3.6 um at the edges
     - 1.5 mV, 3.7 mV at the edges
   * - V6, and 0.4 um of M6 from the pin midpoint to the strap
     - 1.4 mA x (0.39 ohm + 0.53 ohm)
     - 1.3 mV
   * - total at the slices' pins
     -
     - 10.3 mV, 1.5% (12.5 mV, 1.8%, at the edge pins)

The reorder macros draw 2.4 mA each, about 0.11 mA at each rail midpoint, so their own M4, V4
and M5 path adds under 1 mV to the mesh drop at the spine's north end. Both stay under the
2.1% share, with at least 2 mV in hand at the edge pins. The slice's own drop adds inside it, under its 0.3%
share. Release 1.2's measured figures are in the run records of the top.

The table takes release 1.2's currents at 1.0 GHz. With every current a tenth higher at
1.1 GHz, the total at the slices' pins becomes about 11.3 mV (1.6%), and 13.8 mV (1.96%) at
the edge pins, still under the 14.7 mV of the top's share (estimate).

Test
----

Scan
~~~~

Full scan uses SDFH flops with synchronous reset. The chains are placement-ordered, 16 per
slice and 12 in the top, 76 in all. Slice chain k of slice s runs from ``scan_in[16s+k]`` to
``scan_out[16s+k]`` and ends in a DLLx1 lockup latch beside the slice's scan_out pin. The top
chains are 64 to 75, with a lockup latch wherever a chain changes clock domain and at the end
of each chain. The TAP is not on the chains, because it sets up test and must keep its state
through shift. No chain ends on the first stage of a synchronizer. Clock gates are ICGx1 cells
behind a wrapper, with their test enable on scan_en. Note that SDFHx1 has only a QN output,
so data inverts at each flop, and the chain test must follow the inversion. The chains follow
the placement, so release 2.1's chains are new, as the section on compatibility with releases
2.0 and 1.2 states.

Chains at one level differ in length by at most 2% of the longest. A full load of one
pattern takes as many shift cycles as the longest chain L has flops, and the unload of the
previous pattern overlaps it. A lockup latch adds no shift cycle. Counted without overlap, a
load and an unload take 2L + 1 cycles with the capture, so the limit of 50,000 allows L up
to 24,999. With a quarter of the cells taken as flops (an estimate), a slice has about 6,000
flops, 375 per chain, and the top about 3,500, 292 per chain. The longest chain then needs
751 cycles for load, capture and unload, 1.5% of the limit, or 7.5 us at 100 MHz.

MBIST
~~~~~

MBIST runs March C- on all 40 macros in parallel at 1.1 GHz: one engine per slice for its
eight banks and one in the top for the eight reorder-buffer macros. March C- makes 10
operations per word with a solid data background (all bits of a word 0, or all 1).
The banks take 10 x 256 = 2,560 cycles and the reorder macros 10 x 64 = 640 cycles, so a run
takes about 2,600 cycles after the drain, about 2.4 us. The status register's running, done
and 40 fail bits, the start rules and the reload of the tables afterwards are on the
interface page.

TAP
~~~

The TAP follows IEEE 1149.1, and its instructions, registers and reset are on the interface
page. Its flops are off the scan chains, and those that trst_n clears are DFFASRHQNx1
cells. ``tdo`` is driven low outside Shift-IR and Shift-DR instead of being released, because
the block has no three-state output.

Timing risks
------------

The SRAM read path must close in the access cycle. The budget below uses the SS Liberty of
the LVT cells (flop setup about 40 ps, AO222 about 46 ps) and is an estimate before layout.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - core_clk period
     - 909
   * - setup uncertainty
     - -30
   * - macro access, 218 ps derated by 10%
     - -240
   * - interpolator register setup
     - -40
   * - wire and buffers from the farthest bank, about 90 um
     - -120
   * - 8-to-1 return crossbar, three levels
     - -150
   * - lane select, two levels
     - -100
   * - RAM-bypass multiplexer
     - -50
   * - 5% OCV on the data path
     - -35
   * - margin
     - 144

To keep that margin, the crossbar sits in the channel between the bank columns, the BIST
multiplexers stay on the SRAM side of the grant register, and the BIST comparators tap the
read data without loading the crossbar. The scheduler's grant fans out to all crossbar
selects, so it is registered and duplicated per bank column before it steers the crossbar.

The four 128-bit results converge on a spine narrowed by the keep-out. They cross it in
a cycle of their own, registered at the slice pins and written straight into the reorder buffer,
within the 545 ps that a slice output has outside the slice.

The fakeram inputs need about 50 ps of hold at each corner. About 600 inputs per slice with
up to five buffers each would take roughly 8% of the cell area, which is the hold-buffer
limit. To avoid that, the SRAM clock pins are hung on the register tree rather than on a
separate macro tree, which brings their arrival close to that of the flops that drive them,
and the channel and strip leave room for the buffers that remain.

The chains run through the logic channel and end at the pin edge, so their lockup latches
sit at the boundary without detours.

Closure at 1.1 GHz
~~~~~~~~~~~~~~~~~~

The layouts at 1.0 GHz left far less margin than the estimate above. The bank reads through the
return crossbar into the interpolator's input register (``return_path.corner_xy_step``) were
the slice's worst paths at +22.7 to +28.7 ps (run record "M5 straps over the logic
channel"), so what follows the 240 ps access took about 707 ps. The access does not shrink
with the period. At 0.909 ns these paths stand at about -68 to -62 ps, and everything after
the access must fit in about 630 ps.

A target taken from the slice's headline slack of release 1.2 (+34.1 ps) would ask its worst
paths to gain 91 - 34.1 = 57 ps, which leaves the bank reads about 11 ps short. Each path
group therefore takes its own target: 91 ps less its own worst slack at 1.0 GHz over every
mode and both corners, plus margin. The bank reads need at least 75 ps. The interpolator's
final sum and rounding, and the scheduler's grant into the crossbar selects, take their
targets the same way from their own path reports. The top's +166.6 ps of release 1.2 comes
to about +75 ps at 0.909 ns.

The groups are closed by these means, in this order:

1. synthesis at 0.909 ns, with these paths in groups of their own
2. SLVT cells on them, within the cap of 25% (the slice had 10.72% in release 1.2)
3. duplication and placement of the grant and select drivers
4. macro and channel placement that shortens the crossbar's wires
5. useful skew on the bank clocks

Useful skew is counted only after the grant-to-select path is closed by its own means. An
early bank clock also captures the table load's write data and enables, and in mbist the
address, data and enables of the slice's one BIST engine, which fans out to all eight
macros. The skew that a bank clock may take is therefore bounded by the worst setup slack
over every input pin of that macro, in func, capture and mbist at SS and FF.

The first means met every target. Measured per group on the release 1.2 layout with its
sign-off parasitics, the bank reads had +40.5 ps at 1.0 GHz, the return register into the
interpolator +40.4 ps and the interpolator's sum +34.1 ps. Synthesized at 0.909 ns and laid
out with the flow of release 1.2, the slice's final layout gave +31.1, +31.9 and +37.4 ps,
gains of 81.6, 82.5 and 94.3 ps against targets of 75, 60.6 and 66.9 ps (run record "Speed
grade at 1.1 GHz" of the slice). The SLVT share fell, so no SLVT was spent on these paths,
and the grant drivers, the macro placement and the bank clocks are those of release 1.2,
with no skew. No pipeline stage moved. ``make hge_slice-groups`` and ``make hge_top-groups``
report each group in every mode and corner on a final layout, and every stage report of the
flow prints them.

Constraints
-----------

Each level has one SDC for each mode, in ``constraints/hge_slice`` and ``constraints/hge_top``, arranged by
clock and then by interface. The slice's four files set the period and the test-control values and source
``common.sdc``. Every port budget counts from the mean clock arrival at the port registers, as sign-off
measures it. The mode is set by case analysis on the test controls, and every path that a mode must not time
is removed by one of the exceptions below, each with its reason written above it in the SDC.

The flat timing of both levels reads the top's SDC of the mode and sets the slice's own case analysis of the
same mode on the pins of every slice copy, so that the slice's interior is timed as its own sign-off times it
(run record "Flat timing of both levels").

.. list-table::
   :header-rows: 1
   :widths: 24 14 32 30

   * - exception
     - level, modes
     - reason
     - covered by
   * - ``set_case_analysis`` on scan_mode and scan_en: 0 and 0 in func and mbist, 1 and 0 in capture,
       scan_mode 1 with scan_en free in shift
     - both, every mode
     - Each mode times only its own paths: functional paths with the test multiplexers off, capture with
       them in their test position, and the chains and the scan_en tree in shift.
     - The assertions of ``hge_tb`` that scan_en, scan_mode and scan_in hold, in every bench run. The scan
       shift simulation holds scan_mode and scan_en at 1.
   * - ``set_case_analysis`` on scan_ram_bypass: 0 in func and mbist, 1 in capture and shift
     - slice
     - The TAP sets the bypass bit before a pattern, and it does not change within the mode.
     - ``bypass_held`` in ``hge_tb_exceptions``: in scan_mode the bit at a slice's pin changes only while the
       slice holds no sample. It was checked at two changes a slice in the TAP run of ``hge_tb`` and one in
       the MBIST run. The flat timing holds the same pins.
   * - ``set_multicycle_path`` of 10 (setup) and 9 (hold) from scan_in and to scan_out
     - both, func, capture, mbist
     - Scan data move only in shift at 100 MHz, and every chain ends in a lockup latch that changes after the
       falling edge, so at 1.1 GHz the scan ports keep the shift window of ten core_clk cycles.
     - ``scan_in_held`` and ``scan_out_held`` in ``hge_tb_exceptions``: at every core_clk edge with scan_en
       high, each bit was launched at least ten core_clk periods before. They were checked at 394 shift edges of the slice and
       630 of the top in the scan shift simulations of the final netlists. No bench run raises scan_en.
       The equivalence of the placed slice with the RTL, with scan_en held at 0 and scan_mode free, shows
       that scan_in reaches no slice register while scan_en is low.
   * - ``set_multicycle_path`` of 10 and 9 from core_rst_n
     - top, capture
     - In scan_mode the reset feeds the last stage of its synchronizer, and the tester changes it only
       between capture pulses at the shift rate.
     - ``core_reset_held``: at every core_clk edge in scan_mode, core_rst_n was launched at least ten core_clk
       periods before.
       It was checked at 8,260 edges in the TAP and MBIST runs of ``hge_tb`` and 630 in the top's scan shift
       simulation.
   * - ``set_multicycle_path`` of 4 and 3 from fabric_rst_n
     - top, capture
     - The same as for core_rst_n, over four fabric_clk cycles (10 ns).
     - ``fabric_reset_held``, the same check on fabric_clk edges, at 3,304 edges in the TAP and MBIST runs and
       630 in the scan shift simulation.
   * - ``set_max_delay`` 909 ps with ``-ignore_clock_latency`` and ``set_false_path -hold`` from core_rst_n
       and fabric_rst_n
     - top, func, mbist
     - The resets are asynchronous here and reach only the reset synchronizers of their own domains.
     - Sign-off's crossing check (reset scheme) and the resets run of ``hge_tb``, which holds each reset
       alone and together for 20 ns in every fabric cycle of a configuration transfer.
   * - ``set_max_delay`` 909 ps and ``set_false_path -hold`` from trst_n
     - top, every mode
     - trst_n clears the TAP asynchronously and has no clock of its own, so its recovery is bounded at one
       core period.
     - Sign-off's crossing check and the TAP run of ``hge_tb``, which asserts trst_n with TCK stopped and
       releases a daisy chain 1 ns before a TCK edge.
   * - ``set_max_delay`` 909 ps and ``set_false_path -hold`` between core_clk and fabric_clk, both ways
     - top, func, capture, mbist
     - The clocks are asynchronous, and each crossing passes a synchronizer or the request and acknowledge
       handshake with its data held.
     - Sign-off's crossing check (synchronizer and qualified entries) and the config and resets runs of
       ``hge_tb``.
   * - ``set_max_delay`` 909 ps and ``set_false_path -hold`` between core_clk and tck, both ways
     - top, every mode
     - The MBIST start, running, done and the bypass bit pass synchronizers, and the TAP holds the fail bits
       in a register of its own, loaded while its synchronized done is low. The start request and
       Test-Logic-Reset clear the done synchronizer.
     - Sign-off's crossing check (synchronizer and qualified entries) and the TAP and MBIST runs of ``hge_tb``.

The edge counts in the last column are those of release 1.2's runs at 1.0 GHz.

The windows of the four multicycle assertions are the multicycle counts in periods of the constrained clocks,
0.909 ns for core_clk and 2.5 ns for fabric_clk, whatever period the bench runs at. A change counts from the last
rising edge before it, which is the edge that launched it. ``tb/hge_tb_exceptions.sv`` holds the checker, and
the testbench instantiates it on the top's ports, where the reset and the top's scan-port windows are
checked in every bench run. The scan shift simulations of both levels bind it into ``hge_top`` and
``hge_slice`` (``tb/hge_tb_exceptions_bind_top.sv``, ``tb/hge_tb_exceptions_bind_slice.sv``), where scan_en
is high and the slices' own scan ports and bypass bit are seen, because sign-off's bench may not reach inside
the design. At the end of a run it prints how many edges each assertion was checked at, so a run
that never reaches a mode shows it. ``scripts/exception_cases.py`` runs the checker on a good input and on one
bad input for each assertion (a shift at the functional core_clk rate, an unload strobe one cycle after a
capture pulse, each reset released in scan_mode just before an edge, and the bypass switched with a sample in
the slice), and each bad input fails on its own assertion alone (run record "Exception assertions").

No exception needs a formal proof, because every mode is reached by a simulation. Func, capture and mbist run
in ``hge_tb``, and shift runs in the scan shift simulations. Neither shows the first unload strobe after a
capture pulse, which the test program must place at least 10 ns after that pulse.

When you add an exception, write its reason right above it in the SDC and give it a row here with the
assertion, proof or run that covers it.

Verification
------------

Testbench
~~~~~~~~~

The top-level testbench ``hge_tb`` is written from this page and the interface page by an
engineer other than the RTL's author. It checks each output against a reference model and
serves both levels. A slice is tested where it stands, with all four copies as its netlist
in the slice's gate-level runs. Each run prints its progress and ends with BENCH PASS or
BENCH FAIL, and all runs together stay under 40 seconds.

The reference model is written in Python under ``model/``. It computes each vector
bit-exactly from the sample, the level configuration in force when the sample was accepted
and the table contents, and it generates the case files in ``tests/cases`` that the bench
reads (samples, tables, configurations and expected vectors). Each case file names the
command that made it. For runs with random inputs the bench computes the expected vectors
with a SystemVerilog copy of the same formulas. Where a table beat meets a sample in flight,
either the old or the new word is accepted for each corner that the beat touched.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - what it covers
   * - test=workload
     - a conflict-free full-rate phase for the power window, then the scene with a table beat
       offered every cycle, hashed cells with even x and y at exactly LANES/32
   * - test=stalls
     - random gaps on ``smp_valid`` and stalls on ``feat_ready``, a full reorder buffer
   * - test=tables
     - table beats against reads of the same entries, reloads with no sample in flight
   * - test=config
     - LEVEL_CFG writes between samples, s = 0, 3, 4 and 15 with dense set, t = 0 to 12,
       the drain, a write during a table load
   * - test=narrow
     - byte and halfword reads of every register at every offset, the size and alignment
       errors, narrow reads around each reset and behind LEVEL_CFG writes that drain samples
   * - test=ahb
     - every ERROR case, sizes and alignment, back-to-back transfers
   * - test=tap
     - IDCODE, BYPASS, IR capture, trst_n with tck stopped, a second TAP in series
   * - test=mbist
     - start, status before, during and after a run, repeated instruction loads, a core reset
       in mid-run, table reload
   * - test=resets
     - each reset alone and together in mid-traffic, at exactly 20 ns, from a random start
       state, in each cycle of the AHB handshake, an access in the first cycle after each
       reset ends

The workload run prints ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` around the
full-rate phase, which sets the power window, and then ``FIGURE throughput_pct`` (samples
per cycle as a share of LANES/32 in the scene) and ``FIGURE latency_cycles`` (conflict-free
latency). The locked limits hold these as ``bench_throughput_pct`` of at least 88 and
``bench_latency_cycles`` of at most 24.

The testbench was held as revision 2's through releases 2.0 and 2.1. It takes its core_clk
period from the run's period setting, 0.909 ns, so the workload's activity and its power
window come at 1.1 GHz. The project's own simulations (the scan shift, the four-state reset
run, MBIST on the final netlists clean and with planted faults, and the exception cases)
run at the same period, taken from one setting, and their result files name it.

The bench is opened again for the large-table part. One bench serves both parts, and the part
is chosen as for the RTL, by the package file in the bench's file list. The reference model
serves both parts and generates the case files of each (tables, scene and table updates). The
large part's scene hashes its fine levels at t = 12, so that every lane of a bank word is
read. Three weaknesses of the held bench are fixed, and no earlier run is removed or
weakened:

* core_clk runs at exactly 0.909 ns. At the held bench's 1 ps precision each half period
  rounded to 455 ps, so the bench ran at 0.910 ns.
* After fabric_rst_n rises, the response is judged at the three fabric_clk edges that the
  interface page gives. An address phase at one of the first two edges must get ERROR, one
  at the third may get either response, and every later one must be served. The held bench
  accepted ERROR for 8 cycles (design review R3).
* Narrow reads are checked lane by lane on a little-endian bus. The byte at offset k of a
  register must be on ``ahb_hrdata[8k+7:8k]``, and the halfword at offset 2 on
  ``ahb_hrdata[31:16]`` (design review R9).

The runs of the large part are those of the table above with the large part's limits. In
test=config, t runs from 0 to 15, which takes in the limits t = 2, 3, 12 and 13, and s is
written as 3 and 4 with dense set. In test=tables a beat writes one bank, and in test=mbist
every word is 128 bits wide. The base part's bench, coverage and mutants must pass at both
base levels with the opened bench. The large part's bench must pass at both large levels,
and its mutants and coverage join CI once it does.

Sign-off
~~~~~~~~

Sign-off is the ``signoff`` command, configured in ``signoff/hge_slice.toml`` and
``signoff/hge_top.toml`` for the base part and in ``signoff/hge_slice_large.toml`` and
``signoff/hge_top_large.toml`` for the large part, each including the locked limits of its
name. You run the slice whole first and then the top. The command checks the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in all modes at both corners, electrical rules,
placement, routing, the power grid, IR drop, DRC and LVS.

The project's scripts cover the rest: a scan shift simulation through each chain on the
final netlists, a short four-state simulation on the RTL and on the final netlists in which
no control output (``smp_ready``, ``tbl_ready``, ``feat_valid``, ``ahb_hreadyout``,
``ahb_hresp``, ``tdo``) is unknown after reset, flat timing across both levels, the sum of
the slice and top IR drops, each macro's power figure, and a floorplan check that holds the
placed design to the utilization, keep-out, pin sides, macro orientation, chains and routing
layers above. A miss stands in ``signoff/pending`` with its figure until it is closed.

CI runs the lock, design and bench checks, and for each part the flow through global
placement of its slice, the equivalence proof of that netlist against the RTL, the early
sign-off check on each level's placed DEF or synthesized netlist, and the floorplan check.
The layout flow must not share make's job server, so each part's layout branch runs as a
process of its own outside it, on half of the machine's threads, and the two branches run
side by side. CI took 11 to 13 minutes for the base part alone. With both parts it should
take about 20 minutes from a fresh clone with an empty HOME, and it must not take more than
30.

``make signoff`` rebuilds all four levels from a clean checkout to GDS and runs the command
and the project's scripts at each. The parts are built one after the other, or side by side
only where the peak memory measured on their own runs fits the machine. Release 2.1's build
was once stopped by the kernel for lack of memory beside two top sign-off runs, and the large
top is about 1.6 times the base top. The whole build takes about four hours, and its run
record gives its time and peak memory. A part is signed off when one such run gives
SIGNOFF PASS at both of its levels and those scripts pass.

Large-table part
----------------

The large-table part serves the SoC's premium headset, which encodes with hash tables twice as
large as release 2.1's. Each slice holds eight fakeram_256x128 banks in place of the eight
fakeram_256x64, so a slice holds 16,384 entries and a level up to 4,096. Its levels are
``hge_slice_large``, placed four times as ``u_slice0`` to ``u_slice3``, and
``hge_top_large``. The large slice is a hardened macro of its own with its own LEF. Sign-off
is configured in ``signoff/hge_slice_large.toml`` and ``signoff/hge_top_large.toml``, each
including the locked limits of its name. The large part's first release will be 3.0.

Both parts share the RTL of every unit. A part is chosen by its package file,
``rtl/pkg/hge_pkg.sv`` or ``rtl/pkg/hge_pkg_large.sv``, both of which declare the package
``hge_pkg``, and by its file list, never by an instance parameter. You build the large part
by giving ``PART=large`` to make (for example ``make PART=large hge_slice-place``), and
without it make builds the base part. The base part stays release 2.1. Its final DEFs,
netlists, chain files and LEF must stay equal to release 2.1's byte for byte, and
``make release`` still builds it.

The large part keeps release 2.1's clocks, modes, uncertainties and port budgets (the slice's
545 ps outside and 364 ps inside), its clock gates, test structure and targets, LANES at 8 and
20 cycles of conflict-free latency. The peak power goals are the base part's alone, and the
large part sets its own (section "Power and IR drop of the large part" below). Port prefixes,
register offsets and the fail-bit map are the base part's.

.. list-table:: What the large part changes
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - base part (release 2.1)
     - large part
   * - bank macro
     - fakeram_256x64, 16.72 x 42.0 um
     - fakeram_256x128, 16.72 x 84.0 um
   * - entries in a bank word
     - 4
     - 8
   * - entries per slice, per level
     - 8,192, 2,048
     - 16,384, 4,096
   * - hash size t
     - 3 to 11
     - 3 to 12
   * - entry j within its bank
     - word j[7:2], lane j[1:0]
     - word j[8:3], lane j[2:0]
   * - SRAM address
     - {slot, word}, 8 bits
     - the same
   * - table beat
     - two 64-bit words, banks 2p and 2p+1
     - one 128-bit word, bank b
   * - ``tbl_addr`` at the top
     - [11:0] {level, pair, word}
     - [12:0] {level[3:0], bank[2:0], word[5:0]}
   * - table address at the slice
     - 10 bits {slot, pair, word}
     - 11 bits {slot[1:0], bank[2:0], word[5:0]}
   * - full table load
     - 4,096 beats
     - 8,192 beats
   * - ID register, IDCODE
     - 0x48470002, 0x24847001
     - 0x48480003, 0x34848001
   * - MBIST on each bank
     - 256 words of 64 bits
     - 256 words of 128 bits
   * - peak power goals
     - 34.85 mW slice, 158.9 mW top
     - set at the large part's RTL freeze

The formats and the ERROR responses at the new limits are given in the interface page's
section "Large-table part".

Function of the large part
~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks, the dense formula and the hash are those of the base part. With t up to 12 a
hashed j runs up to 511, so the index unit keeps the low 9 bits of each product. Dense levels
keep s of 3 or less, where j stays below 125.

A table beat writes one whole 128-bit word, so a word is never partly written. It takes only
its own bank for one cycle ahead of the reads, where a beat of the base part takes two, so the
throughput bounds of section "Table writes while samples are in flight" hold for the large
part as well. A full reload of all 16 tables takes 8,192 cycles with no sample in flight and
131,072 cycles while encoding.

Bank read path of the large part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the access cycle the lane select now picks one of eight entries, which puts one more
multiplexer level between the macro's read data and the interpolator's input register.
Release 2.1 closed the bank reads at +54.2 ps at SS, and the extra level costs up to about
50 ps at SS, which leaves about +4 ps (estimate). The farthest read-data pin is about 94 um
from the centre of the band, close to the base slice's 99 um, so the wires give nothing back,
and the group moves by about 10 ps from one placement to the next. The group keeps its target
of +20 ps at SS in func and mbist. Its own budget is written here from the first placement of
the large slice.

The group is closed by these means, in this order, each judged on a placed database before the
next:

1. The lane and bank selects are decoded to one-hot in the grant cycle and registered, so
   that the lane select and the return crossbar form one AND-OR tree from the macro's read
   data into the corner register.
2. SLVT cells on that tree, within the cap of 25%.
3. An earlier bank clock. The skew that a bank may take is bounded by the worst setup slack
   over every input pin of that macro (address, write data and enables from the table load,
   and the BIST engine's address, data and enables) in func, capture and mbist at SS and FF.
   Each bank's arrival target is taken from the large slice's first routed layout, because
   there is no earlier release to hold it to.

Only if these leave the group short does a register go in after the lane select. It adds one
cycle, for 21 cycles of latency against the limit of 24, and its commit cites the path report
that calls for it. The interface page then gives 21 cycles for the large part.

Floorplan of the large part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A large slice is a 2:1 rectangle at 54% utilization, counted as for the base slice. Its
outline is derived from the first synthesis and frozen at the large part's RTL freeze, when
the limits gain its die_area goal. Until the first synthesis has been measured, the derivation
rests on the estimates in the table below. About 15,500 cells after scan insertion, at the
base slice's measured mean of 0.169 um², take 2,620 um², and the eight banks take
8 x 16.72 x 84.0 = 11,236 um². The sum over 0.54 gives about 25,700 um² of core, which as a
2:1 rectangle is about 113 x 227 um. With the base slice's margin of about 2 um each way, the
die is about 115 x 229 um.

The top keeps the base floorplan, so its die is two slices and a channel of at most 10 um
tall, 2 x 229 + 10 = 468 um, and two slices and the spine of about 62 um wide,
2 x 115 + 62 = 292 um.

The first synthesis gave 17,401 cells, more than the estimate, and with the scan flops and
lockup latches they take 2,745.1 um². The core is then (2,745.1 + 11,235.8) / 0.54 =
25,891 um², which as a 2:1 rectangle on the rows and sites is 113.778 x 227.610 um, in a die
of 115.830 x 229.770 um. Between the bank rows this leaves a band of 59.59 um, and the
channels are 12.01 um wide. The top's die follows from that slice, the 30 um keep-out and the
spine's strips: 2 x 115.830 + 62.316 = 293.976 um wide and 2 x 229.770 + 9.720 = 469.260 um
tall, with the channel one row under the largest that fits 10 um, as in the base top. The
measured column holds these outlines, which are frozen with the RTL.

.. list-table:: Outline of the large part
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - estimate
     - measured
   * - slice cells after scan insertion
     - 15,500
     - 17,401, of which 3,742 flip-flops, and 16 lockup latches
   * - mean cell area
     - 0.169 um²
     - 0.158 um²
   * - slice cell area
     - 2,620 um²
     - 2,745.1 um²
   * - eight banks
     - 11,236 um²
     - 11,236 um²
   * - slice core at 54%
     - 25,700 um², 113 x 227 um
     - 25,897 um², 113.778 x 227.610 um (frozen)
   * - slice die
     - 115 x 229 um
     - 115.830 x 229.770 um, 26,614 um² (frozen)
   * - slice utilization at the outline
     - 54%
     - 53.99%, and 56.36% of the core with the placed and repaired cells of the first pass
   * - top's own cells
     - 11,000
     - 10,637 at synthesis
   * - top die
     - 292 x 468 um, 137,000 um²
     - 293.976 x 469.260 um, 137,951 um² (frozen)
   * - keep-out centre, 70% of the die height
     - y = 328 um
     - y = 328.670 um

The limits hold ceilings of 32,000 cells for the slice and 22,000 for the top's own cells,
twice the estimates of 16,000 and 11,000 placed cells.

Four banks stacked would be 336 um tall, so the banks stand as four columns of two, one row at
the north end of the slice and one at the south end. Across the slice from the pin edge come
the 20 um strip of port registers, front end, lockup latches and hold buffers, a mirrored
column, a channel, a column, a mirrored column, a channel and a column, so that every bank's
pins face a channel of about 12 um. That is 20 + 4 x 16.72 + 2 x 12 = 111 um of the 113 um
core. Between the two rows a band of 227 - 2 x 84 = 59 um across the whole slice holds the
scheduler, crossbar and interpolator.

Each bank is oriented so that its read-data end, the 37 um at one end of its pin edge, faces
the band, which keeps the bank reads short. Its address, enable and clock pins at the far end
take the grant register's copy for its column, because they have a whole cycle. The south row
is therefore flipped about the X axis. Every signal pin of the macro lies at 0.012 + 0.048k um
in the macro's own frame, on the M4 track pitch, so an unflipped bank lands on the tracks with
its origin at 0.048n um. A bank flipped in its 84 um height has its pins at 83.988 - 0.048k um
from its origin, which is 0.024 um off the tracks for such an origin. A flipped bank's origin
is therefore placed at 0.024 + 0.048n um, and the floorplan check holds every macro pin of
every orientation to its M4 track.

The pins are on M6 along the spine-facing edge, samples and table load at the south end and
results at the north end. The slice's 414 pins use about 12% of the 3,578 M6 tracks on a
229 um edge. Signals route on M2 to M6.

In the top, the slices stand two per side of the spine with the west pair mirrored, and the
keep-out stands at 70% of the die height beside the reorder buffer, as in the base part. The
supply comes from bumps on the same 50 um pitch over the whole die. The pins keep their sides,
and they are placed anew from the data flow by the same rules, because the large top is a new
macro for its SoC and has no earlier pins to keep.

Power and IR drop of the large part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's model gives fakeram_256x128 the timing, clock energy and leakage of fakeram_256x64,
and only its width and area differ. Its Liberty therefore charges 1.345 pJ on each clock edge,
about 3.1 mW a bank at full rate and 1.1 GHz, and the 40 macros still leak 5.16 mW. A read of
a 128-bit word switches twice the bit lines of a 64-bit one, so for the IR analysis each
256x128 macro counts at least 5.5 mW at 1.1 GHz (5.0 mW at 1.0 GHz, twice the 256x64's
figure), and each reorder macro counts 1.65 mW as in the base part.

Sign-off's ``power.macro_mw`` adds its figure to each instance of the named macro, and the
same figure enters both sign-off's power and its IR analysis. The configurations of both large
levels add to fakeram_256x128 the difference between 5.5 mW and the lowest bank figure of the
first full pass, about 2.4 mW, with a small margin, because the top's power takes in the banks
of its four slices. The top keeps its 0.22 mW for each reorder macro. The large part's sign-off
power figure therefore counts the floors. ``scripts/check_macro_power.py`` checks every macro
against 5.5 mW and 1.65 mW in the power reports of both large levels.

.. list-table:: Peak power of the large part at 1.1 GHz (estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - Liberty alone
     - with the floors, as sign-off counts it
   * - eight banks of a slice
     - 24.8 mW
     - 44 mW
   * - rest of a slice
     - about 10 mW
     - about 10 mW
   * - one slice
     - about 35 mW
     - about 54 mW
   * - top with its four slices, eight reorder macros and own cells
     - about 156 mW
     - about 234 mW, 334 mA per rail

The base part's peak goals do not apply to the large part, whose slice stands at about 35 mW
before any change even without the floors. The large part's own goals on ``power_mw`` are set
at its RTL freeze, 2% above the first full pass's sign-off figures at each level, and they
stand in the large levels' sign-off configurations from that freeze on (section "RTL freeze
of the large part").

The IR shares stay at 0.3% in a slice and 2.1% in the top at peak. With the floors, the large
slice draws about 2.05 uW per um² of its die against 2.27 for the base slice, and the large top
about 1.71 uW per um² against 1.84, on the same bump pitch. The drops are therefore expected
close to release 2.1's 0.24% and 0.95% (estimate). ``signoff ir`` at both large levels and
``scripts/add_ir_drop.py`` judge them.

Idle power stays at most 20 mW for the whole block, measured as in release 2.1. The idle script
takes macro power from Liberty alone and never adds ``power.macro_mw``, because the floors are
peak figures for the IR analysis.

Test of the large part
~~~~~~~~~~~~~~~~~~~~~~

Scan and MBIST keep the structure of section "Test": 16 placement-ordered chains per slice and
12 in the top, lockup latches at every domain and partition crossing, chains balanced within
2%, and a full load and unload under 50,000 cycles. Each bank wrapper's bypass register is 128
bits wide, so the bypass registers alone add 512 scan flops to a slice, 32 to each chain.
MBIST runs March C- on 256 words of 128 bits in each bank, in the same 2,560 cycles per slice
engine, with the same status and fail bits. *Andermatt-HGE test description* gives the
details in its section "Large-table part".

RTL freeze of the large part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The large part's RTL is frozen as it stands at commit 5c5194b, after its first full pass of
both large levels to GDS and sign-off. That pass called for no change of the RTL: with the
one-hot selects alone the bank reads closed at +56.6 ps at SS in the route's report and at
+63.0 ps on sign-off's parasitics of the first route, so neither an earlier bank clock nor
the register after the lane select was taken, and every own check that ran passed on the RTL
and netlists. The table "Outline of the large part" records the frozen outlines. The slice's
core is 113.778 x 227.610 um in a die of 115.830 x 229.770 um, at 53.99% utilization with the
scan flops and lockup latches, and the top's die is 293.976 x 469.260 um. The sign-off
configurations of both large levels hold these outlines as die_area goals, with power goals
2% above the first full pass's figures: 56.97 mW for the slice (55.85 mW) and 246.5 mW for the
top with its slices (241.69 mW). After the freeze, an RTL change needs a reason from a report,
a review or a failing test, written in its commit.
