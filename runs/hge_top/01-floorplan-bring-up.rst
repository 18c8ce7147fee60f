Floorplan bring-up
==================

The first runs took a throw-away netlist of the top through the floorplan and placement steps, with an
estimate abstract of an 89 x 178 um slice whose pins are on its west edge. Neither input is kept.

Power grid
----------

The power grid step stopped with the channel repair error::

    [WARNING PDN-0178] Remaining channel (0.0000, 179.8110) - (234.1980, 186.5790) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The grid script ended with its own ``pdngen``, and the flow's power grid step runs ``pdngen`` again after
sourcing it. The second build over the first reports every row as an open channel. The script now only
defines the grids, and the same grid, built once, passes.

Keep-out
--------

Detailed placement then failed its check::

    [WARNING DPL-9532] 376 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_930_east_1_Right_2211.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Tap insertion ignores placement blockages, so taps and endcaps were placed in the keep-out and in the
narrow gaps between the keep-out and the reorder-buffer columns. The floorplan script now cuts the rows
from the west to the east reorder-buffer column over the height of the keep-out, before taps are placed.
The 30 x 30 um placement blockage and the M1 to M4 routing blockages stay on the keep-out itself.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - failure
   * - before
     - power grid
     - PDN-0179, channels on M2
   * - grid fixed
     - detailed placement
     - DPL-0033, 376 endcaps under blockages
   * - rows cut
     - placement
     - none

Nothing in these runs was timed against the real RTL, and the picture they gave is not kept.
