Andermatt-HGE test description
==============================

Andermatt-HGE has full scan and memory BIST. Every flop of the four slices and of the top,
except those of the TAP and of the RAM-bypass synchronizer, is an SDFH scan flop with a
synchronous reset or none, and the flops form 76 placement-ordered chains. March C- engines
test all 40 SRAMs at core speed, one engine in each slice for its eight table banks and one
in the top for the eight reorder-buffer macros. An IEEE 1149.1 TAP starts MBIST, reports its
result and holds the scan configuration. This page gives what you need to build scan and
MBIST patterns at the block's ports, which are specified in *Andermatt-HGE interface*.

This page describes release 2.1, whose core_clk runs at 1.1 GHz in scan capture and MBIST
and whose clock gates stop idle registers and banks. Its chains are placed and ordered anew
on its own layouts, so the patterns of releases 2.0 and 1.2 do not serve it, and you build
its patterns from the chain file of its hand-off views. Releases 1.2, 2.0 and 2.1 read the
same IDCODE, so the test program tells the parts apart by the SoC's own identification.
The large-table part keeps this structure, and section "Large-table part" gives what differs.

The tables marked as generated, and the figures below that were measured on netlists, are
release 2.1's. They come from the layouts of the release build of commit 70f4a35 at 1.1 GHz.
If you build patterns from other layouts, regenerate the tables from them first, as the last
section explains.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 16 50

   * - mode
     - scan_mode
     - scan_en
     - SCAN_CFG bit 0
     - use
   * - functional
     - 0
     - 0
     - any
     - normal operation, the TAP can run IDCODE and BYPASS
   * - scan shift
     - 1
     - 1
     - set before shift
     - load and unload of all 76 chains at 100 MHz
   * - scan capture
     - 1
     - 0
     - 1 to bypass the SRAMs
     - at-speed capture, test multiplexers in their test position
   * - MBIST
     - 0
     - 0
     - any
     - March C- on all 40 SRAMs at 1.1 GHz, started through the TAP
   * - MBIST, RAM bypass
     - 1
     - 0
     - 1
     - a run in which every macro fails, to check the comparators

scan_mode selects the test position of the block. It feeds core_rst_n and fabric_rst_n to
the last stage of their reset synchronizers, so the resets become synchronous inputs of
their clocks, and it lets the RAM bypass act. scan_en selects the scan input of every flop
and opens every clock gate (test enable on scan_en). Both must be 0 in functional
use and during MBIST, except a run with the RAM bypass set, which takes scan_mode 1 and
scan_en 0 and ends with every fail bit set.

Clock gates
~~~~~~~~~~~

From release 2.1 each table bank's macro clock is gated by the macro's chip enable, and more
register groups are gated where they hold their value or load only with valid data (the
specification's section "Idle power and clock gating" lists them). Every gate is an
integrated clock gate whose enable is latched while the clock is low and whose test enable
is scan_en. The gates behave as follows in each mode:

* In shift, scan_en opens every gate, so every chain flop and every bank macro gets every
  shift clock, as in release 2.0. The macros' chip enables follow whatever the chains hold,
  so a macro may be written during shift. Its contents are unknown after a scan test, and
  the tables must be reloaded, as before.
* In capture, scan_en is 0 and every gate follows its functional enable, computed from the
  state that the load left in the chains. A capture pulse therefore reaches a gated flop
  only where that enable is 1, and a flop behind a shut gate keeps its loaded value, which
  the unload then shows. Your pattern generator must model each gate as a latch on the
  enable and an AND with the clock, with the test enable ORed into the enable. With the RAM
  bypass set, the bank's read data comes from the bypass register, whose own gate is open
  while the bypass is set, and the macro's gate does not matter.
* In MBIST, the engine drives each macro's chip enable in every cycle of a March C-
  operation, so each macro's gate opens in exactly the cycles that read or write it, at
  1.1 GHz. The engine's address, background and compare registers are clocked while it
  runs, and its fail flags on reset, start and each compare.
* The TAP has no gate. Its instruction and SCAN_CFG keep their values through shift with
  tck running, which the scan shift simulation of the top checks.

TAP
---

The TAP has a 4-bit instruction register, shifted in least significant bit first, and
Capture-IR loads 0001. Test-Logic-Reset, entered by trst_n or by five tck cycles with tms
high, selects IDCODE and clears SCAN_CFG. trst_n acts at once and needs no tck edge. The
instruction and data registers update on the rising tck edge that leaves Update-IR or
Update-DR. tdo changes on the falling edge of tck and is driven low outside Shift-IR and
Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 10 34

   * - opcode
     - instruction
     - data register
     - length
     - capture value
   * - 0001
     - IDCODE
     - device identification
     - 32
     - 0x24847001
   * - 1000
     - MBIST
     - MBIST control and status
     - 42
     - {fail[39:0], done, running}
   * - 1001
     - SCAN_CFG
     - scan configuration
     - 1
     - the RAM bypass bit
   * - 1111
     - BYPASS
     - bypass
     - 1
     - 0
   * - every other code
     - BYPASS
     - bypass
     - 1
     - 0

The TAP is not on the chains and keeps its state through shift and capture. If tck runs
during a scan test, tms must stay low, because five cycles with tms high reach
Test-Logic-Reset and clear SCAN_CFG. You can also stop tck after SCAN_CFG is loaded.

Scan test
---------

Entering scan
~~~~~~~~~~~~~

You enter a scan test in this order:

1. Hold trst_n high and load SCAN_CFG through the TAP (instruction 1001). Shift 1 to
   replace the read data of every SRAM in capture by the data on its write port, or 0 to
   leave the SRAMs in the capture path. Leave the TAP in Run-Test/Idle.
2. Set scan_mode to 1 and keep it there until the test ends.
3. Run core_clk for at least two cycles. The bypass bit reaches the SRAM wrappers through a
   two-flop synchronizer on core_clk that is off the chains and has no reset.
4. Hold core_rst_n and fabric_rst_n high, and shift with scan_en at 1.

With the bypass set, each SRAM's read data comes from a 64-bit bypass register in its
wrapper (``bypass_data``), which is on the chains. The register takes the data on the
macro's write port at every core_clk edge while the bypass is set, so in the first capture
cycle a read returns the bits that shift loaded into it, and in each later cycle the write
data of the cycle before. With the bypass clear, the register holds its value in capture
and the SRAM contents enter the capture, so the pattern must know them.

Clocking
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - clock
     - shift
     - capture
   * - core_clk
     - 100 MHz, from one tester source with fabric_clk
     - 1.1 GHz
   * - fabric_clk
     - 100 MHz, the same source and phase as core_clk
     - 400 MHz, asynchronous to core_clk
   * - tck
     - stopped, or running with tms low
     - stopped, or running with tms low

In shift, the constraints time core_clk and fabric_clk as one clock, and the top chain that
holds the fabric_clk flops (chain 75 in release 1.2, and named in the chain file of each
release) passes from them to core_clk flops through a lockup latch. In capture, paths between
core_clk and fabric_clk are bounded at one core_clk period, 0.909 ns, but not timed as
synchronous paths. Pulse only one of the two domains in a capture, or mask the flops that
receive a crossing (the first stage of each synchronizer, and the registers that copy the AHB
request into the core and the core's read data into the AHB slave).

Every scan flop captures on the rising edge of its clock. Every chain ends in a DLLx1 lockup
latch, which is transparent while its clock is low, so scan_out changes after the falling
edge of core_clk. The port budgets in shift are 4 ns of the 10 ns period, counted from the
mean clock arrival at the port registers:

* Drive scan_in and scan_en within 4 ns after a rising edge of core_clk, and hold them past
  the next rising edge.
* Strobe scan_out in the last 4 ns before a rising edge of core_clk.
* Set scan_en low at least one shift period before the first capture pulse, and set it high
  at least one shift period before the first shift edge.
* Keep core_rst_n and fabric_rst_n steady through the capture pulses. In capture they are
  timed over 10 core_clk and 4 fabric_clk cycles.

Chains
~~~~~~

Chain k of slice s runs from scan_in[16s+k] to scan_out[16s+k], and the top's chains are 64
to 75. Every slice chain ends in a lockup latch beside the slice's scan_out pin. A top chain
also has a lockup latch wherever it changes clock domain, and a chain that starts off
core_clk has a core_clk latch at its head, because the scan ports are timed on core_clk. A
lockup latch holds no bit and adds no shift cycle. The column "scan_out inverted" tells
whether a bit leaves the chain inverted against the way it entered, because SDFH flops have
only a QN output.

The table lists the chains of release 1.2. It serves release 1.2 parts only, and the chains
of a 2.1 part are those of the chain file in its hand-off.

.. include:: generated/scan_chains.rst

Load and unload
~~~~~~~~~~~~~~~

All 76 chains shift together, so the longest chain sets the count. A load of L shift
cycles, one capture cycle and an unload of L cycles take 2L + 1 cycles. When the unload of
one pattern overlaps the load of the next, each further pattern takes L + 1 cycles, and N
patterns take N(L + 1) + L. The specification limits a full load and unload to 50,000
cycles.

.. include:: generated/scan_summary.rst

The load of 315 cycles takes 3.15 us at 100 MHz. On the layouts of release 2.1 the scan
shift simulation of the final netlists (``scripts/scan_shift_sim.py``) shifted a random
pattern through every chain with no mismatch and no unknown bit, in 630 cycles (run records
"Release 2.1").

The top's run also shows that the TAP keeps its state through shift with tck running. Before
the shift it resets the TAP, loads instruction 1001 and SCAN_CFG with the RAM bypass set, and
reads the bypass bit back. It then shifts with tck at 20 ns, tms low and tdi carrying a
pseudo-random pattern of fixed seed, so that a register that shifted tdi in would hold the
pattern's last bits rather than zeros. After the shift it reads the data register that the
instruction selects, which must still be one bit long and capture 1, and then loads 1001
again and reads SCAN_CFG, which must still be 1.
Capture-IR loads 0001 whatever the instruction, so the length and capture value of the
selected register are what identify the instruction. On the final netlists of releases 2.0
and 2.1 both reads found SCAN_CFG with the bypass set. ``make scan-failures`` repeats the run with the
instruction and SCAN_CFG registers forced to take tdi at every tck edge of the shift, as they
would behind a clock gate that scan_en opens, and the run must fail.

Chain file
~~~~~~~~~~

The hand-off views of each level carry a chain file in JSON beside the netlist, with the
fields below, and the chain descriptions that the flow writes have the same fields. The
slice's file describes chains 0 to 15 of one slice, with cell names inside ``hge_slice``, and
serves all four copies: chain k of ``u_slice<s>`` is block chain 16s+k, and its cells are
``u_slice<s>/`` followed by the name in the file. The top's file describes chains 64 to 75.
A file that lists a chain 16s+k with names that begin with ``u_slice<s>/`` was traced through
the slices and needs no such mapping. Fields not listed below can be ignored. The chain files
of release 2.1 come from its own placement, and their cells and order differ from release
2.0's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - field
     - meaning
   * - ``design``
     - the level, ``hge_slice`` or ``hge_top``
   * - ``scan_enable``
     - the port that selects shift
   * - ``chains[].chain``
     - the chain's index at its level
   * - ``chains[].scan_in``, ``scan_out``
     - the level's ports of the chain
   * - ``chains[].length``
     - flops in the chain, which is the number of shift cycles
   * - ``chains[].output_inverted``
     - true when a bit leaves at scan_out inverted against the way it entered at scan_in
   * - ``chains[].cells[]``
     - the flops in shift order, ``cells[0]`` next to scan_in
   * - ``cells[].name``, ``cell``
     - instance and library cell of the flop
   * - ``cells[].clock``
     - the clock port that drives the flop
   * - ``cells[].load_inverted``
     - true when the flop stores the inverse of the bit applied at scan_in
   * - ``cells[].inverting``
     - true when the flop's scan output is its QN
   * - ``chains[].latches[]``
     - the lockup latches, each with ``name``, ``cell``, ``clock`` and ``after``, the
       number of flops between scan_in and the latch

A bit applied at scan_in in shift cycle t (counted from 0) is stored in ``cells[L-1-t]``
after L cycles, inverted when that cell's ``load_inverted`` is true. Before the first shift
edge of an unload, scan_out shows ``cells[L-1]``, and ``cells[0]`` leaves last. A stored
value reaches scan_out inverted when ``output_inverted`` and that cell's ``load_inverted``
differ.

The top's chain description is written by the stitch during placement. It does not list the
lockup latch that the clock tree step puts at the head of a chain that starts off core_clk
(chain 73 in release 1.2), because that latch holds no bit, but a chain file traced
through the final netlist does. The library cell of a flop can differ from the final netlist
where repair resized it after the stitch. The order, the clocks and the inversions are those
of the final netlist, which the table above was traced through.

MBIST
-----

Starting a run
~~~~~~~~~~~~~~

1. Keep scan_mode and scan_en at 0, core_rst_n high and core_clk at 1.1 GHz. Keep feat_ready
   high until the run has started, because the run waits for the samples in flight to leave.
2. Load the MBIST instruction (1000).
3. Shift the 42-bit register with bit 0 set and pass Update-DR. The TAP raises a start
   request for one tck cycle, which reaches core_clk through a two-flop synchronizer.
4. The start sets running and clears done and every fail bit. The top stops accepting
   samples and table beats (smp_ready and tbl_ready fall) and waits until every sample in
   flight has left on the feature port.
5. The five engines then run together, and done rises when the last one finishes.

Other bits of the shifted value are ignored, and a start while a run is pending or running is
ignored. When you poll through the TAP, shift bit 0 as 0, because a 1 shifted after done
starts a new run.

Run length
~~~~~~~~~~

March C- makes 10 operations per word with a solid background, one per cycle, so the slice
engines take 2,560 cycles on their 256-word banks. The reorder-buffer engine takes about 390
cycles (six elements of 64 words with one idle cycle after each) and finishes first. The
drain of an empty pipeline, the engine start and the completion add 24 cycles to the 2,560
between the start pulse and done, in releases 2.1 and 2.0 as in release 1.2. At the ports,
smp_ready and tbl_ready are low for 2,583 core_clk cycles of a run that starts with no
sample in flight.

The table gives release 2.1's figures at 1.1 GHz, which equal release 2.0's, beside release
1.2's at 1.0 GHz. The time
from Update-DR to the start pulse depends on the ratio of tck to core_clk (*Andermatt-HGE
interface*, section "Clock ratio at the crossings").

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - interval, no sample in flight
     - release 2.1, measured
     - release 1.2, measured
   * - tck edge leaving Update-DR to the start pulse on core_clk
     - 3.0 ns
     - 3.5 ns
   * - start pulse to done
     - 2,584 core_clk cycles
     - 2,584 core_clk cycles
   * - tck edge leaving Update-DR to done
     - 2,351.8 ns at 1.1 GHz
     - 2,587.5 ns at 1.0 GHz

These figures come from ``scripts/mbist_cycles.py``, which counts the cycles in the MBIST
simulation of the final netlists of the layouts of commit 70f4a35 (release 2.1's), where
every bank's macro is clocked through its gate. In the clean case of the same simulation
(``scripts/mbist_netlist_sim.py``) on those netlists, done rose with all 40 fail bits clear
through both the TAP and AHB. Faults in the macros do not change the run
length. Samples in flight lengthen the run by their drain, which
is at most the 20-cycle latency plus the time that the feature port needs to send the
vectors that the reorder buffer holds.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bit
     - TAP MBIST register (shifted out from bit 0)
     - AHB registers
   * - running
     - bit 0
     - MBIST_STATUS (0x010) bit 0
   * - done
     - bit 1
     - MBIST_STATUS (0x010) bit 1
   * - fail bits 0 to 31
     - bits 2 to 33
     - MBIST_FAIL0 (0x014) bits 0 to 31
   * - fail bits 32 to 39
     - bits 34 to 41
     - MBIST_FAIL1 (0x018) bits 0 to 7

A macro has passed only when done is 1 and its fail bit is 0. The TAP takes running and
done through a two-flop synchronizer on tck each, so they appear there up to three tck
cycles after they change on core_clk, and a capture at the fourth rising tck edge after a
change, or later, reads it. The start request clears the TAP's synchronized done at the tck
edge after Update-DR, and Test-Logic-Reset clears it at every tck edge in that state. A
capture after a start therefore reads done 0 until the run has ended, also where tck stops
in Run-Test/Idle or trst_n comes before the tck edge after Update-DR. The TAP holds the
fail bits in a register of its own while it sees done and reads them as 0 while it does
not, so a capture reads done only with the fail bits of the run that set it, whatever tck
and trst_n do between a start and the capture. The synchronizers and the fail register have
no reset, so after power-up the TAP reads a defined status from the third tck edge after
the core reset, earlier than a capture can come once the MBIST instruction is loaded.
Capture-DR of the MBIST register has no side effect. The AHB registers are core registers
and answer ERROR while core_ready is low.

Fail-bit map
~~~~~~~~~~~~

Fail bit 8s+b belongs to table bank b of slice s, and fail bit 32+2s+k to reorder-buffer
macro k of slice s. Slice instances are ``u_slice0`` (south-west) to ``u_slice3``
(north-east), and a bank's name inside its slice is ``g_bank[b].sram.macro``. The centres are
release 2.1's, in the top's coordinates from its south-west corner. Each fail bit belongs to the same macro in every release.

.. include:: generated/mbist_map.rst

Faulty macros
~~~~~~~~~~~~~

A macro's fail bit is set when any read of the run returns a word that differs from the
background in any bit. March C- reads every cell as 0 and as 1, so a cell stuck at either
value is found. Its final element reads every word after the last write of the run, so a
cell that a write to another word sets is found as well. A fault sets the fail bit of its
own macro and no other.

This was shown in simulation, with faults planted into the macro models from the
testbench side. On the RTL, the fault runs of the testbench (``+test=faults``, described in
``tb/README.rst``) plant a fixed list, two coupled cells and cells drawn from the seed, and
read exactly the expected fail bits through the TAP and AHB. On the final netlists of the
layouts of commit 8419b39 (release 2.0's, at 1.1 GHz), the faults case of
``scripts/mbist_netlist_sim.py`` planted the cells below in one run. A coupled cell is set when the same bit of its aggressor word falls
from 1 to 0.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 32 16

   * - macro
     - word
     - bit
     - fault
     - fail bit
   * - bank 0 of slice 0
     - 0
     - 0
     - stuck at 1
     - 0
   * - bank 2 of slice 0
     - 255
     - 63
     - stuck at 0
     - 2
   * - bank 3 of slice 1
     - 128
     - 31
     - stuck at 1
     - 11
   * - bank 3 of slice 1
     - 77
     - 32
     - stuck at 0
     - 11
   * - bank 6 of slice 1
     - 255
     - 40
     - coupled, aggressor word 100
     - 14
   * - bank 5 of slice 2
     - 200
     - 17
     - stuck at 0
     - 21
   * - bank 1 of slice 3
     - 255
     - 40
     - stuck at 1
     - 25
   * - bank 7 of slice 3
     - 93
     - 4
     - stuck at 1
     - 31
   * - reorder macro 0 of slice 0
     - 0
     - 45
     - stuck at 0
     - 32
   * - reorder macro 1 of slice 1
     - 63
     - 58
     - stuck at 1
     - 35
   * - reorder macro 1 of slice 2
     - 63
     - 22
     - coupled, aggressor word 10
     - 37
   * - reorder macro 0 of slice 3
     - 31
     - 9
     - stuck at 1
     - 38

The status poll saw done at 4,583.8 ns, as in the clean case, and the TAP, MBIST_FAIL0 and
MBIST_FAIL1 read fail bits 0, 2, 11, 14, 21, 25, 31, 32, 35, 37 and 38 and no other
(0x6982204805 for bits 39 to 0). Bank 1 of slice 0 and reorder macro 1 of slice 3, which
stand beside faulty macros, read as passed. ``make mbist-netlist-sim`` runs the clean case, the faults case
and the reset case below, and fails when any of them fails.

Core reset and after the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset aborts a run and clears running, done and all fail bits, so a run cut short
never reads as a pass. A start that meets a core reset can be lost, so read running or done
afterwards to see whether the run started. trst_n and fabric_rst_n do not touch a run.

The reset case of ``scripts/mbist_netlist_sim.py`` checks this on the final netlists. It runs
MBIST with the planted cells above until done and checks the fail bits. It then holds
core_rst_n low alone for 20 ns, its minimum length, with fabric_rst_n and trst_n high and
every clock running, and STATUS must read core_ready 0 inside the reset. When core_ready is
back, MBIST_STATUS, MBIST_FAIL0 and MBIST_FAIL1, and four tck cycles later the TAP's MBIST
register, must read running, done and every fail bit as 0. On the final netlists of release
2.0 they did. ``make checks-failures`` runs the case with the clocks of the top's done and fail
registers stopped from the start of the reset, as behind a clock gate that holds off the
synchronous reset, and the case must then fail on done and the planted fail bits.

March C- ends by reading zeros, so after a run every word of every level table and of the
reorder buffer is 0, and every feature reads 0 until you reload the tables through the
table-load port.

Large-table part
----------------

The large-table part (``hge_top_large`` with four ``hge_slice_large``) has the test modes,
TAP, clock gates, chain numbering, scan timing and MBIST procedure of this page. Its layouts
have not been built yet, so the generated tables and the measured figures of this page are
the base part's and do not serve it. Its chain file and fail-bit map will come from its own
layouts. These items differ:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - base part
     - large part
   * - IDCODE
     - 0x24847001
     - 0x34848001
   * - ``design`` in the chain files
     - ``hge_slice``, ``hge_top``
     - ``hge_slice_large``, ``hge_top_large``
   * - bypass register in each bank wrapper
     - 64 bits
     - 128 bits
   * - MBIST on each bank
     - 256 words of 64 bits
     - 256 words of 128 bits
   * - bits of a bank in which a fault can be planted
     - 0 to 63
     - 0 to 127

The test program can tell the two parts apart by IDCODE. The wider bypass registers add 512
scan flops to each slice, 32 to each of its chains, so the chains are longer than the base
part's, and a full load and unload must still stay under 50,000 cycles. March C- still makes
10 operations per word on 256 words, so each slice engine takes 2,560 cycles, and the run
takes the base part's 2,584 core_clk cycles from the start pulse to done, as the large part's
MBIST run-length simulation measured in its first full pass. The status bits and the fail-bit numbers
are those of section "Fail-bit map", and a fault sets the fail bit of its own macro and no
other.

Regenerating the tables
-----------------------

Run these from the repository root after the final stages of both levels have run. Each
script names the layout that you give it in the header of the tables it writes under
``doc/generated/``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - command
     - writes
   * - ``python3 scripts/test_tables.py --layout 'the layouts of commit <sha>'``
     - the chain table, the load and unload counts and the fail-bit map
   * - ``python3 scripts/mbist_cycles.py``
     - the run length, printed for the table above

``test_tables.py`` traces every chain from its scan_in port to its scan_out port through the
final netlists (``build/hge_slice/final/hge_slice.v`` and ``build/hge_top/final/hge_top.v``)
and fails where a flop, its clock or the output inversion differs from the chain
descriptions (``build/hge_slice/final/scan_chains.json`` and
``build/hge_top/scan_chains.json``). ``mbist_cycles.py`` needs the simulator command that
the project's checks use, in ``CHECKS_SIMULATOR``.
