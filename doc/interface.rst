Andermatt-HGE interface
=======================

This page specifies what you see at the ports and registers of ``hge_top`` and of its
hardened slice ``hge_slice`` in release 2.0, whose core_clk runs at 1.1 GHz. It is written so
that a testbench can be built from it alone. The constants named here are in the package
``hge_pkg``. Release 2.1, the base part, is the same at its ports. The large-table part
(``hge_top_large`` and ``hge_slice_large``) differs only as section "Large-table part" states.

Top-level ports
---------------

Every port is synchronous to the clock in its row. Valid/ready ports transfer on a rising
edge where both are high. A source keeps its payload stable while valid is high and ready
is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - datapath, MBIST and table clock, 1.1 GHz (0.909 ns)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - fabric_clk
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz
   * - fabric_rst_n
     - in
     - 1
     - async
     - fabric reset, active low
   * - tck
     - in
     - 1
     -
     - TAP clock, 50 MHz
   * - trst_n
     - in
     - 1
     - async
     - TAP reset, active low
   * - smp_valid, smp_ready
     - in, out
     - 1, 1
     - core_clk
     - sample handshake
   * - smp_x, smp_y, smp_z
     - in
     - 16 each
     - core_clk
     - coordinates, unsigned Q0.16
   * - smp_tag
     - in
     - 16
     - core_clk
     - tag, returned with the vector
   * - feat_valid, feat_ready
     - out, in
     - 1, 1
     - core_clk
     - feature vector handshake
   * - feat_data
     - out
     - 512
     - core_clk
     - feature f of level l at ``[32l + 16f +: 16]``, signed Q8.8
   * - feat_tag
     - out
     - 16
     - core_clk
     - the sample's tag
   * - tbl_valid, tbl_ready
     - in, out
     - 1, 1
     - core_clk
     - table-load handshake
   * - tbl_addr
     - in
     - 12
     - core_clk
     - ``{level[3:0], pair[1:0], word[5:0]}``
   * - tbl_data
     - in
     - 128
     - core_clk
     - ``[63:0]`` to bank 2·pair, ``[127:64]`` to bank 2·pair+1
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - fabric_clk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - fabric_clk
     - AHB-Lite slave outputs, ``ahb_hresp`` is 1 for ERROR
   * - tms, tdi
     - in
     - 1, 1
     - tck
     - IEEE 1149.1 inputs, sampled on the rising edge
   * - tdo
     - out
     - 1
     - tck
     - changes on the falling edge, driven low outside Shift-IR and Shift-DR
   * - scan_en, scan_mode
     - in
     - 1, 1
     - core_clk
     - scan shift enable, test mode; both 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 76, 76
     - core_clk
     - chain k of slice s on bit 16s+k, top chains on bits 64 to 75

Samples and feature vectors
---------------------------

A sample is accepted when ``smp_valid`` and ``smp_ready`` are high at a rising edge of
core_clk. Vectors leave in the order in which their samples were accepted. For level l
with scale s (0 to 15) each coordinate c gives the cell corner ``x = c >> (16 - s)`` and
the fraction ``f = (c << s)[15:8]``, so with s = 0 the corner is 0 and f is ``c[15:8]``.
The eight corners are ``(x + dx, y + dy, z + dz)`` with dx, dy and dz in {0, 1}.

Each vertex (vx, vy, vz) lives in bank ``{vz[0], vy[0], vx[0]}``. Its entry index j within
the bank comes from the halved coordinates ``(hx, hy, hz) = (vx >> 1, vy >> 1, vz >> 1)``:

* dense level (s of 3 or less): ``j = hx + M·(hy + M·hz)`` with ``M = (2^s >> 1) + 1``
* hashed level: ``j = (hx XOR 433·hy XOR 1941·hz) mod 2^(t - 3)``, with t from 3 to 11

The table word is ``j[7:2]`` and the entry within it is ``j[1:0]``. Entry e occupies bits
``[16e +: 16]`` of the 64-bit word, with feature 0 in its low byte and feature 1 in its
high byte, each a signed INT8.

The corner weight is ``wx·wy·wz`` with ``w = f`` for the upper corner of an axis and
``w = 256 - f`` for the lower one. Feature f of level l is
``(sum over the eight corners of weight · feature + 2^15) >> 16``, an arithmetic shift,
which is a signed Q8.8 result that always fits in 16 bits.

Latency is counted in core_clk cycles from the edge that accepts a sample to the first
edge at which its vector is valid on ``feat_valid``. Without bank conflicts and with
``feat_ready`` high it is 20 cycles (24 with LANES = 4), against the limit of 24. Peak
throughput is LANES/32 samples per cycle, one sample every four cycles with LANES = 8, which
is 275 Msample/s at 1.1 GHz.

``smp_ready`` comes from a register. It is low during a core reset, until every slice has
returned at least one queue credit after it, while a configuration write drains the
slices, while MBIST is pending or running, and when a slice queue or the 64-slot reorder
buffer is full. Because the core reset is synchronized, ``smp_ready`` and ``tbl_ready``
fall within 3 core_clk cycles after ``core_rst_n`` falls, and a transfer in those cycles
is taken normally and then lost with the rest of the traffic.

``feat_valid``, ``feat_data`` and ``feat_tag`` come from a skid buffer, so ``feat_ready``
loads one flop and the vector stays stable while ``feat_ready`` is low. The port delivers
at most one vector every two cycles, twice the peak rate. A core reset is the
only event that takes ``feat_valid`` low without a transfer. It falls within 4 core_clk
cycles after core_rst_n falls. A vector taken before then is whole, and the vectors of the
other samples in flight are lost.

Table load
----------

A beat writes two whole table words of one level, word ``tbl_addr[5:0]`` in banks
2·pair and 2·pair+1 of the slice that owns the level (slice ``level mod 4``, slot
``level div 4``). Every beat is accepted in full, and no word is ever partly written.

A sample counts as in flight from the cycle after the one that accepts it until its vector
has left on the feature port. While any sample is in flight, ``tbl_ready`` is high in at
most one cycle in every 16, and low in the others. With no sample in flight it can be
high in every cycle. A sample no longer counts in the cycle in which its vector is taken,
and the 16 cycles count afresh after a cycle with no sample in flight. ``tbl_ready`` is low
during a core reset and while MBIST is pending or running.

A beat accepted in cycle T is seen by every sample accepted in cycle T or later. For a
sample accepted before cycle T whose vector has not yet left, the order is free: each
corner read can return the old or the new word.

Reorder buffer and credits
--------------------------

The top accepts a sample only when one of the 64 reorder-buffer slots is free and every
slice has queue credit. Each slice queue holds 8 samples. Slot numbers are allocated in
order and are not visible at the top ports. With ``feat_ready`` low the top takes up to 66
samples, 64 in the reorder buffer and two in the output stage, before ``smp_ready`` falls.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:0]`` on fabric_clk. Every register is 32 bits and must be
written as a word (``ahb_hsize = 2``, ``ahb_haddr[1:0] = 0``). It can be read as a word, as a
byte at any offset (``ahb_hsize = 0``) or as a halfword at offset 0 or 2 (``ahb_hsize = 1``,
``ahb_haddr[0] = 0``). Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x48470002
     - block identifier, revision in [15:0]
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] core_ready, the core is out of reset
   * - 0x010
     - MBIST_STATUS
     - RO, core
     - 0
     - [0] running, [1] done
   * - 0x014
     - MBIST_FAIL0
     - RO, core
     - 0
     - [31:0] fail bits 31 to 0, bit 8s+b for bank b of slice s
   * - 0x018
     - MBIST_FAIL1
     - RO, core
     - 0
     - [7:0] fail bits 39 to 32, bit 32+2s+k for reorder macro k of slice s
   * - 0x100 + 4l
     - LEVEL_CFG[l], l = 0 to 15
     - RW, core
     - s = l, dense = (l < 4), t = 11
     - [3:0] scale s, [8] dense, [19:16] hash size t (table of 2^t entries)

Registers marked core live in the core_clk domain and are reached through a request and
acknowledge handshake, which adds wait states. ID and STATUS are answered by the fabric
side alone.

The slave gives the two-cycle ERROR response, and changes nothing, for:

* an address that is not in the map, or any write to a read-only register
* a write with ``ahb_hsize`` other than 2, a misaligned transfer (``ahb_hsize = 2`` with
  ``ahb_haddr[1:0]`` not 0, or ``ahb_hsize = 1`` with ``ahb_haddr[0] = 1``), and
  ``ahb_hsize`` above 2
* a LEVEL_CFG write with t outside 3 to 11, or with dense set and s above 3
* an access to a core register while core_ready is low
* any access whose address phase falls while the slave's own synchronized fabric reset is
  still asserted, and a transfer that a fabric reset cuts short; both get the two-cycle
  ERROR response at once, so the slave never reports OKAY for a transfer that it did not
  perform

A LEVEL_CFG write takes effect between samples. The top stops accepting samples, waits
until every accepted sample has been written into the reorder buffer, applies the value,
and then completes the transfer with OKAY. Samples accepted before the write use the old
configuration and samples accepted after it use the new one. Table loads go on during the
drain. A LEVEL_CFG write made while MBIST is pending or running completes in the same way.

A byte or halfword read of a register in the map completes with OKAY and returns the whole
32-bit register on ``ahb_hrdata``, exactly as a word read of ``{ahb_haddr[11:2], 2'b00}``
would. The master takes its own byte lanes from that word. The slave is little-endian: the
byte at offset k of a register is its bits [8k+7:8k], on ``ahb_hrdata[8k+7:8k]``, and the
halfword at offset 2 is bits [31:16]. A narrow read of a core register takes the same
request and acknowledge handshake as a word read, and gets the ERROR response while
core_ready is low.

Narrow reads in revision 2
--------------------------

The narrow reads and the present identifiers came with revision 2, the metal-only change of
the top in release 1.2, and release 2.0 has them in its RTL. Release 1.1 (revision 1)
answered every narrow read with ERROR and reads other identifiers. Releases 1.2 and 2.0 read
the same ID and IDCODE, so software and the SoC's test controller tell them apart by the
SoC's own identification.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (revision 1)
     - releases 1.2 (revision 2) and 2.0
   * - ID register
     - 0x48470001
     - 0x48470002
   * - TAP IDCODE
     - 0x14847001
     - 0x24847001 (version field 2)
   * - read with ``ahb_hsize`` 0, or 1 with ``ahb_haddr[0] = 0``
     - ERROR
     - OKAY, the whole register
   * - write with ``ahb_hsize`` other than 2, misaligned read, ``ahb_hsize`` above 2
     - ERROR
     - ERROR

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - left alone
   * - core_rst_n
     - 20 ns, with core_clk and fabric_clk running
     - samples in flight, reorder buffer, credits, level configuration, MBIST run and
       status, pending core side of an AHB request
     - table contents, TAP, AHB slave
   * - fabric_rst_n
     - 20 ns, with core_clk and fabric_clk running
     - AHB slave and the fabric side of a pending request
     - every core register, samples, tables, TAP
   * - trst_n
     - 20 ns, tck may be stopped
     - TAP state (Test-Logic-Reset), instruction register (IDCODE), SCAN_CFG
     - everything in the core and fabric domains

The slave's fabric reset is released through a two-flop synchronizer, so address phases at
the first two rising fabric_clk edges after fabric_rst_n rises are answered ERROR, and one at
the third edge can be. A configuration write cut by a fabric reset can take effect or not, so
software must read LEVEL_CFG back. A core reset during a transfer makes the slave answer ERROR. A core
reset leaves the table contents as they were, so the tables need no reload after it. A table
beat accepted shortly before a core reset is written whole or not at all. After MBIST the
tables must be reloaded.

While scan_mode is 1, core_rst_n and fabric_rst_n reach their domains through a single flop
instead of the synchronizer, so the tester drives them as synchronous inputs of core_clk and
fabric_clk.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0001.
Test-Logic-Reset, by trst_n or by five tck cycles with tms high, selects IDCODE and clears
SCAN_CFG. The instruction and data registers update on the rising tck edge that leaves
Update-IR or Update-DR. trst_n
clears the TAP directly, with no release synchronizer, so the TAP steps with the other
TAPs of a daisy chain from the first tck edge after trst_n rises.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - 0001
     - IDCODE
     - 0x24847001
     - 32
   * - 1000
     - MBIST
     - MBIST control and status
     - 42
   * - 1001
     - SCAN_CFG
     - scan configuration
     - 1
   * - 1111
     - BYPASS
     - bypass
     - 1
   * - others
     - BYPASS
     - bypass
     - 1

The MBIST register captures ``{fail[39:0], done, running}``, with running in bit 0, the
first bit shifted out. Capture-DR has no side effect. At Update-DR, a 1 in bit 0 of the
shifted value starts a run, and other bits are ignored. A start while a run is pending or
running is ignored.

The SCAN_CFG register bit 0 is the RAM bypass. It acts only while scan_mode is 1, where
each SRAM's read data is replaced by the data on its write port. The write ports of a
slice's banks carry the slice's last table beat (bank 2·pair+k takes half k of it, and in
the large part each bank takes the whole word), whichever banks that beat wrote, or the
MBIST background during a run, so a read in bypass returns that.

MBIST
-----

A start clears done and every fail bit and sets running at once. The top then stops
accepting samples and table beats, waits until every accepted sample has left on the
feature port, and runs March C- on all 40 macros in parallel: one engine per slice for its
eight banks and one in the top for the eight reorder-buffer macros. When all five engines
finish, running falls and done rises. A macro has passed when done is 1 and its fail bit
is 0. A core reset aborts a run and clears running, done and the fail bits. A start that
meets a core reset can be lost, so you read running or done afterwards to see whether the
run started. March C- ends by reading zeros, so after a run every word of every level table
and of the reorder buffer is 0, and every feature reads 0 until the tables are reloaded.
A run leaves LEVEL_CFG as it was.

Requests that meet
------------------

The table below gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free. The last column names the run of ``hge_tb``
that checks it.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - requests
     - outcome
     - run
   * - a table beat and a gather read on one bank in one cycle
     - The beat's write takes both of its banks for that cycle, and the read of either bank
       waits for a later cycle. A sample accepted in the cycle of the beat or later reads the
       new word. For a sample accepted earlier the order is free, and each corner read returns
       the old or the new word.
     - ``test=tables``
   * - a LEVEL_CFG write while samples are in flight
     - The write takes effect between samples, as the register section states. A sample
       accepted before the address phase uses the old value and one accepted after the OKAY
       the new value. For a sample accepted in between the order is free, but it uses one
       value for all its levels. Table beats go on during the drain.
     - ``test=config``
   * - a LEVEL_CFG write while MBIST is pending or running
     - The write completes as between samples and is answered OKAY, and the run goes on.
     - ``test=mbist``
   * - AHB and the TAP reading the MBIST status during a run
     - Neither read has a side effect, so the order is free and both may read at once. Each
       port reads running 1, done 0 and no fail bit until the run ends, then running 0, done 1
       and the final fail bits. The ports take the status across on their own, so for a few
       cycles after the end one port can read done while the other still reads running. AHB
       reads running and done together in MBIST_STATUS and each fail register at an edge of its
       own, and the core changes them only at the start and the end of a run and at a core
       reset. The TAP synchronizes running and done each on its own, so a capture before the
       fourth rising tck edge after a start or the end of a run can read both or neither. It
       reads the fail bits as 0 until it sees done, and reads done only with the fail bits of
       the run that set it, whatever tck does during the run.
     - ``test=mbist``
   * - an MBIST start with samples pending
     - ``smp_ready`` and ``tbl_ready`` fall and stay low until the run ends. Every sample that
       was accepted leaves with its correct vector as ``feat_ready`` allows, and only then do the
       engines start. A beat accepted before ``tbl_ready`` falls leaves no trace, because the
       run clears every word.
     - ``test=mbist``
   * - an MBIST run with the RAM bypass set in scan_mode
     - Each read of the run returns the word on the write port, which March C- has set to
       the other background, so the run ends with done 1 and all 40 fail bits set.
     - ``test=mbist``
   * - core_rst_n in a sample or vector transfer
     - A vector taken before ``feat_valid`` falls is whole. Every other sample in flight is lost
       and its vector never appears, and a transfer taken while the reset is synchronized is
       lost with the rest.
     - ``test=resets``
   * - core_rst_n in a table load
     - Each beat accepted in the 16 cycles before the reset, or while the reset is
       synchronized, is written whole or not at all. Beats accepted earlier are written.
     - ``test=resets``
   * - core_rst_n in an AHB transfer to a core register
     - A transfer that the reset overlaps by more than the time core_ready takes to cross
       is answered ERROR. After the reset LEVEL_CFG holds its reset value, unless a write was
       answered OKAY with its address phase after the reset began.
     - ``test=resets``
   * - core_rst_n in an MBIST run
     - The run stops, running, done and the fail bits read 0, and the tables must be
       reloaded. A start that meets the reset can be lost.
     - ``test=mbist``
   * - fabric_rst_n in an AHB transfer
     - The transfer gets the two-cycle ERROR response. A cut LEVEL_CFG write may or may not
       take effect, so you read it back. Samples, beats and MBIST are not affected.
     - ``test=resets``
   * - a narrow read just after fabric_rst_n rises
     - It is answered as a word read would be: ERROR while the slave's synchronized reset is
       still asserted, then OKAY with the whole register.
     - ``test=narrow``
   * - a narrow read of a core register behind a LEVEL_CFG write that drains samples
     - The read waits until the write is answered OKAY, then takes the request and
       acknowledge handshake of a word read and returns the whole register.
     - ``test=narrow``
   * - trst_n in a TAP scan
     - The TAP goes to Test-Logic-Reset with IDCODE selected and SCAN_CFG cleared, and the scan
       in progress is lost. AHB, samples and beats are not affected.
     - ``test=tap``, ``test=resets``
   * - trst_n in an MBIST run
     - The run goes on and ends normally. Its status is readable through AHB at once and
       through the TAP after the MBIST instruction is loaded again.
     - ``test=mbist``

Clock ratio at the crossings
----------------------------

core_clk runs at 1.1 GHz in release 2.0 and ran at 1.0 GHz in releases 1.1 and 1.2, while
fabric_clk stays at 400 MHz and tck at 50 MHz at most. Within core_clk the block is release
1.2 cycle for cycle: at the sample, feature and table-load ports, the same transfers in the
same core_clk cycles give the same vectors, tags, ready signals and latencies, and the
registers and identifiers are the same.

Where fabric_clk or tck meets the core, the equivalence does not hold cycle for cycle. A
fabric_clk cycle is 2.75 core_clk cycles instead of 2.5, so a request reaches the core at
another core_clk edge, and its answer reaches the AHB slave or the TAP at another edge of
their clocks. For example, a request that reaches the core's synchronizer at 10.3 ns is
taken at core_clk edge 12 at 1.0 GHz and at edge 13 at 1.1 GHz, and a drain of 24 core_clk
cycles ends after 9 fabric_clk edges instead of 10. These counts depend on the clock ratio,
and this page gives no fixed figure for them:

* the wait states of an AHB transfer to a core register, and of a LEVEL_CFG write while it
  drains the slices
* the first sample that a LEVEL_CFG write applies to, within the window that the table of
  requests that meet leaves free
* the core_clk cycle at which an MBIST start from the TAP takes effect, and the tck cycle at
  which the TAP reads running and done
* the fabric_clk cycle at which STATUS reads core_ready as 1 after a core reset, and the
  overlap at which a core reset turns an AHB transfer's response to ERROR

Each count has an upper bound at the rated clocks, with every crossing within its
constrained 909 ps:

* ``smp_ready`` and ``tbl_ready`` are high again by the 10th rising core_clk edge after
  ``core_rst_n`` rises.
* A STATUS read whose address phase comes at the 6th rising fabric_clk edge after
  ``core_rst_n`` rises, or later, returns core_ready as 1.
* A transfer to a core register with nothing to drain has at most 5 wait states for a read
  and 7 for a write, and 8 and 9 when it follows another such transfer with fewer than three
  idle fabric_clk cycles between them.
* A LEVEL_CFG write drains at most 10 samples and adds at most 4 core_clk cycles for each
  (8 with LANES = 4) and one for each table beat taken during the drain, and has at most 22
  wait states in all (24 behind another transfer to a core register, and 34 and 36 with
  LANES = 4).
* ``smp_ready`` and ``tbl_ready`` fall within 6 core_clk cycles (5.45 ns) of the tck edge
  that leaves Update-DR for an MBIST start.
* A capture of the MBIST register at the fourth rising tck edge after running, done or a
  fail bit changes, or at a later edge, reads the change. The bound counts edges, not time,
  so it holds across a stop of tck.

Every rule of this page holds at any ratio, so a driver or testbench that keeps to them
works on both releases. One that expects release 1.2's counts of fabric_clk or tck cycles
across the core can fail on release 2.0.

Slice ports
-----------

The slice ``hge_slice`` runs on core_clk alone. Every input except the clock, reset, scan
and BIST controls is captured in a register at the pin, and every output except scan_out
comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - core_clk
     - in
     - 1
     - clock
   * - core_rst
     - in
     - 1
     - synchronous reset, active high, from the top's synchronizer
   * - smp_valid
     - in
     - 1
     - a sample for the queue, sent only against credit
   * - smp_x, smp_y, smp_z
     - in
     - 16 each
     - coordinates
   * - smp_slot
     - in
     - 6
     - reorder-buffer slot of the sample
   * - smp_credit
     - out
     - 1
     - one-cycle pulse for each queue entry freed; 8 pulses after each reset
   * - res_valid
     - out
     - 1
     - a result for the reorder buffer
   * - res_slot
     - out
     - 6
     - its slot
   * - res_data
     - out
     - 128
     - feature f of local level k (level 4k + s of slice s) at ``[32k + 16f +: 16]``
   * - tbl_valid
     - in
     - 1
     - a table beat, always accepted
   * - tbl_addr
     - in
     - 10
     - ``{slot[1:0], pair[1:0], word[5:0]}``
   * - tbl_data
     - in
     - 128
     - two table words
   * - cfg_scale
     - in
     - 16
     - scale of local level k at ``[4k +: 4]``
   * - cfg_dense
     - in
     - 4
     - dense bit of local level k
   * - cfg_hash_log
     - in
     - 16
     - hash size t of local level k at ``[4k +: 4]``
   * - bist_start
     - in
     - 1
     - one-cycle pulse that starts the slice's March C- run
   * - bist_done
     - out
     - 1
     - the run has ended; cleared by bist_start and by reset
   * - bist_fail
     - out
     - 8
     - bit b set when bank b failed; cleared by bist_start and by reset
   * - scan_en, scan_mode
     - in
     - 1, 1
     - scan controls
   * - scan_ram_bypass
     - in
     - 1
     - RAM bypass, acting only with scan_mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - chains 0 to 15

The top sends a sample only against credit and sends the configuration unchanged while
any sample is inside a slice. A table beat reaches the slice's SRAM write in fewer cycles
than a sample accepted in the same cycle takes to reach its first SRAM read.

Large-table part
----------------

The large-table part has the ports, registers, timing and rules of this page, with the
differences below. Its constants are in its own package file, which also declares the package
``hge_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - base part
     - large part
   * - ``tbl_addr``
     - 12 bits, ``{level[3:0], pair[1:0], word[5:0]}``
     - 13 bits, ``{level[3:0], bank[2:0], word[5:0]}``
   * - ``tbl_data``
     - ``[63:0]`` to bank 2·pair, ``[127:64]`` to bank 2·pair+1
     - one table word to bank ``tbl_addr[8:6]``
   * - table word
     - 64 bits, entries 0 to 3
     - 128 bits, entries 0 to 7
   * - hash size t
     - 3 to 11
     - 3 to 12
   * - word, and entry within the word
     - ``j[7:2]``, ``j[1:0]``
     - ``j[8:3]``, ``j[2:0]``
   * - LEVEL_CFG reset value of t
     - 11
     - 12
   * - ID register
     - 0x48470002
     - 0x48480003 (block 0x4848, revision 3)
   * - TAP IDCODE
     - 0x24847001
     - 0x34848001 (version 3, part 0x4848)
   * - slice ``tbl_addr``
     - 10 bits, ``{slot[1:0], pair[1:0], word[5:0]}``
     - 11 bits, ``{slot[1:0], bank[2:0], word[5:0]}``
   * - slice ``tbl_data``
     - two table words
     - one table word

Entries and tables
~~~~~~~~~~~~~~~~~~

The bank of a vertex and the dense and hashed formulas are those of section "Samples and
feature vectors", with t from 3 to 12 for a hashed level. A level holds 2^t entries, up to
4,096, which is up to 512 entries in the 64 words that the level owns in each bank. Entry e
occupies bits ``[16e +: 16]`` of the 128-bit word, with feature 0 in its low byte and feature 1
in its high byte. A dense level is still allowed only for s of 3 or less. The conflict-free
latency is 20 cycles.

Table beats
~~~~~~~~~~~

A beat writes one whole table word, word ``tbl_addr[5:0]`` of bank ``tbl_addr[8:6]`` in the
slice that owns level ``tbl_addr[12:9]`` (slice ``level mod 4``, slot ``level div 4``). Every
beat is accepted in full, and no word is ever partly written. The rate of ``tbl_ready`` and
the order rule for samples in flight are those of section "Table load". A load of all 16
tables takes 8,192 beats.

Where a beat meets a gather read, the beat's write takes only its own bank for that cycle, and
a read of that bank waits for a later cycle. The outcome for the samples is that of the first
row of section "Requests that meet".

Configuration limits
~~~~~~~~~~~~~~~~~~~~

A LEVEL_CFG write with t outside 3 to 12, or with dense set and s above 3, gets the two-cycle
ERROR response and changes nothing. At the limits, with the other fields legal:

.. list-table::
   :header-rows: 1

   * - LEVEL_CFG write
     - base part
     - large part
   * - t = 2
     - ERROR
     - ERROR
   * - t = 3
     - OKAY
     - OKAY
   * - t = 11
     - OKAY
     - OKAY
   * - t = 12
     - ERROR
     - OKAY
   * - t = 13
     - ERROR
     - ERROR
   * - dense set, s = 3
     - OKAY
     - OKAY
   * - dense set, s = 4
     - ERROR
     - ERROR

The other ERROR cases of section "AHB-Lite registers" are unchanged.

Identifiers and MBIST
~~~~~~~~~~~~~~~~~~~~~

The two parts read different ID and IDCODE values, so software and the SoC's test controller
can tell them apart. MBIST runs March C- on 256 words of 128 bits in each bank, with the
status register, fail bits, start rules and the reload afterwards of section "MBIST".
