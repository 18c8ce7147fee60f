Strap pairs in the channel halos and a north VDD strap
======================================================

The first full pass left the large slice over its share of the drop on both rails, 0.320% on VDD and
0.382% on VSS against 0.3% (run record "Power grid of the large slice"). The worst point of both rails was
the clock leaf buffer ``clkbuf_leaf_2_core_clk`` at (47.196, 121.77) um, in the band between the bank rows
and inside the 2 um halo beside the first channel, 1.6 um east of the nearest core strap pair and 3.8 um west
of the next. The next worst points on VDD were the clock buffers and bank clock gates at the north ends of
the channels. The last M6 pair of the 5.4 um pitch ends 5.0 um below the core's north edge with its VSS
strap, so VDD reached those rows over M5 alone.

Fix
---

The grid script takes two new settings, on in the large slice and off in the base slice:

* ``PDN_HALO_STRAPS = 1`` adds one M5 strap pair in the middle of each bank halo beside a channel, at
  37.598, 47.606, 86.900 and 96.908 um. The halos have no rows beside the banks, so the pairs take vias
  only in the band between the bank rows and leave the channels' vertical tracks to the read data.
* ``PDN_NORTH_VDD = 1`` adds a VDD M6 strap 0.513 um below the core's north edge, as far from it as the
  first VDD strap is from the south edge. It is a supply pin of the slice's LEF, which the large top's
  M7 straps reach like the others.

The base slice was rebuilt with both settings off, and its final DEF, final netlist and LEF were equal byte
for byte to those built before the change in the same checkout.

Results
-------

``make PART=large THREADS=8 hge_slice-final hge_slice-views hge_slice-gds`` rebuilt the slice from its grid.
Global routing left 5 gcell edges over the adjusted capacity with free tracks, and detailed routing ended
with no router marker. Sign-off's power and IR checks (``--only power,ir``) then read::

   pass drop/VDD: 0.228 % (at most 0.3), 1.6 mV at g_bank[0].sram.macro_gate.icg (39.366, 1.89)
   pass drop/VSS: 0.241 % (at most 0.3), 1.69 mV at clkbuf_0__04787_ (95.418, 227.34)

The whole sign-off run that followed, from ``make signoff PART=large SIGNOFF_ARGS=--record SIGNOFF_JOBS=7
THREADS=8`` at commit 5ff7ea4, gave ``SIGNOFF PASS hge_slice_large: 28 passed`` with the same drop.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - this run
   * - IR drop VDD / VSS at peak, % (share 0.3)
     - 0.320 / 0.382
     - 0.228 / 0.241
   * - setup at SS / hold at FF, sign-off, ps
     - +50.9 / +12.3
     - +47.5 / +10.8
   * - bank reads at SS on sign-off's parasitics, func and mbist, ps (target +20)
     - +59.5
     - +61.1
   * - power in the window, mW (goal at most 56.97)
     - 55.80
     - 55.72
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - largest distance from a logic cell to a spare, um (reach 20)
     - 22.4
     - 18.5

The spare reach, which the first pass missed on a repair buffer in the pin strip, passes on this layout
because repair on the routes placed its buffers elsewhere. Nothing in the spare planning changed, so a later
layout can miss it again in the same way.
