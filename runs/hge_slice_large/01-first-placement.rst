First placement of the large slice
==================================

The large slice was placed with ``make PART=large THREADS=6 hge_slice-place``, from RTL whose synthesized inputs
equal those of da1fbef.

Outline
-------

The first synthesis gave 17,401 cells, 3,742 of them registers. The floorplan script
(``flow/hge_slice_large/floorplan.py``) counts every flop as its SDFH twin and adds the 16 lockup latches, which
gives 2,745.1 um² of standard cells. The eight fakeram_256x128 banks take 8 x 16.72 x 84.0 = 11,235.8 um².

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after scan, um²
     - 2,745.1
   * - banks, um²
     - 11,235.8
   * - core at 54%, um²
     - (2,745.1 + 11,235.8) / 0.54 = 25,890.6
   * - core, 2:1 on the site and row grid, um
     - 113.778 x 227.610
   * - die with the 1 um margin, um
     - 115.830 x 229.770
   * - band between the bank rows, um
     - 59.59
   * - room left between the two column pairs, um
     - 3.85

The core is 0.7 um wider and 0.6 um taller than the plan's estimate of 113 x 227 um.

Banks
-----

The banks stand in four columns of two, flush with the south and north core edges. The south row is flipped
about the X axis, so that every read-data end faces the band. Its origins are at y = 1.080 um, which is
0.024 + 0.048 x 22, and the north row's at 144.672 um, a multiple of 0.048 um. The floorplan check now holds
every signal pin of every macro to a track of its layer, from the DEF's own track grid, and all 8 x 267 pins
passed. It also checks that banks face each other in pairs across a channel, and that each read-data end faces
the band where the banks stand in two rows. ``make floorplan-failures`` runs the check on a copy of the banks
with bank 0 moved 24 nm to y = 1.104 um, where it fails::

   FAIL  macro g_bank\[0\].sram.macro S at 20.034 1.104: 0 of 267 signal pins on their tracks ['rd_out[0] 85.044', 'rd_out[1] 84.756']
   pass  macro g_bank\[1\].sram.macro FS at 48.762 1.080: 267 of 267 signal pins on their tracks []

Timing at placement
-------------------

Placement repairs setup to a 20 ps margin. The stage report of the clock tree session reads the placed database
with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of uncertainty::

   place: func_ss    setup     38.3 ps  tns       0.0 ps  hold     -6.6 ps
   place: capture_ss setup     25.6 ps  tns       0.0 ps  hold     -6.6 ps
   place: group bank_read     func_ss    44.0  func_ff   292.0

Setup is met at SS in every mode, so the slice is well inside 5% of the 909 ps period. The worst bank read runs
from ``g_bank[2].sram.macro/rd_out[115]`` through the AND-OR select tree into
``return_path.corner_xy_step[9]``. The macro's derated access takes 239.8 ps, the select tree and the first
step of the corner arithmetic 569 ps, and the wire from the read-data pin to the first gate 0.2 ps, so the read
data pins sit next to their select cells as intended. The access cycle's own budget, from this placement, is
therefore 240 ps of access, about 570 ps of logic and 26 ps of setup, with 44 ps to spare against the 30 ps of
uncertainty.

Congestion and checks
---------------------

A global route of the placed slice in a scratch session overflowed 4 gcell edges by one track, the tightest in the
first channel at (42.2, 57.0) um, at 105% of what detailed routing can fill. Run 02 follows this up. Early
sign-off passed every check that it runs::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          38 of 38 items passed
   SIGNOFF PARTIAL hge_slice_large (not signed off): 5 passed

It gave the same verdict on the placement that run 02 kept.

The floorplan and spare-cell checks of ``make PART=large hge_slice-check`` passed: port registers within 20 um,
16 chains of 233 to 234 flops (0.43% apart) ending in lockup latches at their pins, and 348 spare cells in 29
clusters (1.83%), every logic cell within 18.7 um of one.
