Power grid of the large slice
=============================

The first whole sign-off run of the large slice (``build/signoff/first_large_slice``) failed the slice's share of the
IR drop on both rails::

   fail drop/VDD: 0.80743 % (at most 0.3), 5.65 mV at g_bank[6].sram.macro_gate.icg (88.668, 228.15)
   fail drop/VSS: 0.69271 % (at most 0.3), 4.85 mV at clkbuf_0__04810_ (88.668, 1.62)

Cause
-----

Both worst points lie in the second channel, 2.6 um east of the pin edge of bank column 2 (69.336 to 86.056 um), at
the north and south ends where the bank clock gates and their clock buffers sit beside the macros' clock pins. They
are not in the 3.85 um gap between the column pairs, which has no rows.

Current enters at the M6 straps, which are the supply pins and are ideal in the analysis, runs down the M5 straps,
and reaches the cells through the via stacks from M5 to M2 and along the followpin rails. A strap pair only has via
stacks where it crosses rows. The rows of a channel stop 2 um short of each bank (``MACRO_ROWS_HALO_X``), so the
second channel has rows from 88.056 to 96.064 um. With the core straps at an offset of 0.3 um, the pairs at 87.726 and
98.526 um both fall in the halos, and the only pair over those rows was at 93.126 um. The VDD strap at 87.918 um had
no via below M5 at all and ended at the last VDD M6 strap. The clock gates at the west edge of the channel were
therefore fed over 4.5 um of the 18 nm M1 and M2 rails. The first channel, with a different phase against the
5.4 um pitch, had two pairs over its rows and read at most 2.2 mV.

The voltage file also showed a second group of points in the band between the bank rows, up to 2.60 mV (0.37%) at
``clkbuf_leaf_4_core_clk`` (57.78, 116.37), midway between core straps 5.4 um apart. About 41 uA entered that row
through a single via stack, and the stack and the rails took most of the drop. Fixing the channel alone would have
left the slice over its share.

Fix
---

The grid script takes two settings of the large slice (``flow/hge_slice_large/config.mk``):

* ``PDN_M5_OFFSET = 1.4`` shifts the core M5 straps 1.1 um east. The pairs then start 1.47 um into the rows of the
  first channel and 0.77 um into those of the second, so each channel has two pairs over its rows, one near each
  bank's pin edge. The first channel keeps the number of via stacks it had, and the second gains one pair, fewer than
  the channel straps that overflowed in run 02.
* ``PDN_BANK_STRAPS = 1`` adds M5 strap pairs halfway between the core straps over each bank column, three a
  column. Over a bank they land on its M4 rails, and in the band they halve the strap pitch. They put no via into the
  channels.

The base slice keeps an offset of 0.3 um with no bank straps, and its final DEF, GDS, netlist, SPEF and chain file
were rebuilt (``make hge_slice-final THREADS=8``) identical to release 2.1's. The M6 straps, and so the supply pins
of the large slice's LEF, are unchanged.

Results
-------

The large slice was rebuilt with ``make PART=large THREADS=6 hge_slice-final hge_slice-gds hge_slice-views``.
The grid log reports::

   pdn: bank column from 20.034 to 36.754 um, 3 more M5 strap pairs from 21.326 um
   pdn: bank column from 48.762 to 65.482 um, 3 more M5 strap pairs from 53.726 um
   pdn: bank column from 69.336 to 86.056 um, 3 more M5 strap pairs from 69.926 um
   pdn: bank column from 98.064 to 114.784 um, 3 more M5 strap pairs from 102.326 um

Sign-off (``--only power,ir``, ``build/signoff/large_slice_ir_1``) then read::

   fail drop/VDD: 0.31971 % (at most 0.3), 2.24 mV at clkbuf_leaf_2_core_clk (47.196, 121.77)
   fail drop/VSS: 0.38243 % (at most 0.3), 2.68 mV at clkbuf_leaf_2_core_clk (47.196, 122.04)

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - this run
   * - IR drop VDD, % (limit 0.3)
     - 0.807
     - 0.320
   * - IR drop VSS, % (limit 0.3)
     - 0.693
     - 0.382
   * - worst drop in the second channel, VDD / VSS, mV
     - 5.65 / 4.85
     - 2.17 / 1.74
   * - gcell edges over the adjusted capacity, before / after repair
     - 10 / 2
     - 3 / 1
   * - router markers after detailed route
     - 0
     - 0
   * - bank reads at SS, flow, after detailed route, ps
     - +59.8
     - +56.6
   * - setup WNS at SS, sign-off, ps
     - +48.2
     - +50.9
   * - hold WNS at FF, sign-off, ps
     - +9.3
     - +12.3
   * - power in the window, mW
     - not recorded
     - 55.80

Sign-off timing (``--only slack,electrical``, ``build/signoff/large_slice_timing_1``) passed both checks in every
mode at SS and FF::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   figures: period_ns=0.909 setup_slack_ns=0.050885 hold_slack_ns=0.012303

The edge left over after repair lies in the first channel at (42.8, 61.0) um, one track over the adjusted capacity
with free tracks below it, as in run 02.

Open
----

The slice is still over its share on both rails. The worst point of both rails is now a core_clk leaf buffer in the
band at x = 47.2 um, between the first channel and bank column 1, where the band has only core straps. The next worst
points are the clock buffers at the north ends of the channels on VDD (2.17 mV at 95.4 um, 2.11 mV at bank 4's gate).
The top 5.3 um of the core has no VDD M6 strap, because the last pair at the 5.4 um pitch would end above the core,
so VDD reaches those rows over up to 5 um of M5 from y = 223.377 um.

An estimate with the same analysis on this layout, with halfway pairs added wherever they miss the channel rows (the
band gaps and the halos beside the channels included), read 0.310% on VDD and 0.272% on VSS, so those pairs alone
will not close VDD. Closing it needs more VDD metal in the north rows of the channels, or an M6 arrangement that puts
a VDD strap along the north edge, which changes the supply pins that the top connects to. Neither was tried.

Not run in this pass: the other sign-off checks (DRC, LVS, routing, grid), the scan and spare-cell checks, and the
large top on these views.
