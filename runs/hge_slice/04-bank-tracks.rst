Banks on the M4 track grid
==========================

The first detailed route of the slice stopped before it routed a net. The router found no access point on
834 pins of the banks, every signal pin of every bank in both orientations, and named pins that lie off the
tracks of their layer as the cause (the message is in ``tools/logs/hge_slice_back_end.rst``).

Every signal pin of fakeram_256x64 is a 24 nm square on M4, centred 12 nm above a multiple of 48 nm in the
macro's own frame. The M4 tracks of the platform start at 12 nm with a pitch of 48 nm, so a bank's pins lie on
tracks only when its origin is a multiple of 48 nm in y. The floorplan had stacked the banks on the standard
cell rows (0.27 um), at y = 1.62, 44.01, 86.40 and 128.79 um, and only the third row of banks fell on the grid.

The floorplan now snaps the bottom of each bank column and the bank pitch to 48 nm. The pitch is the bank
height plus one row, rounded up, which gives 42.288 um. The column still fits the 170.37 um core with the four
rows that the floorplan check asks for, and the strip and channel widths are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bank rows, y in um
     - 1.62, 44.01, 86.40, 128.79
     - 1.824, 44.112, 86.40, 128.688
   * - bank pins without router access
     - 834
     - 0
   * - router markers after detailed route
     - route did not start
     - 0

Timing was not compared between the two floorplans, because the first one never reached a routed database.
