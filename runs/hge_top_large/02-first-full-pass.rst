First full pass of the large top
================================

The top was built again from synthesis on the routed large slice's own views (``build/hge_slice_large/views``,
first full pass of the slice) and taken through clock trees, routing, fill and the GDS merge with the slice's
GDS. The slice's outline and pin edge are those of the scratch abstract of run 01, so the die, keep-out,
reorder columns and bumps came out the same.

Repair in the placement stage
-----------------------------

On the routed slice's views the placement stopped at the chain heads::

    [ERROR FLW-0020] scan_in[33] reaches no single SI pin through its port buffers

The setup repair ahead of legalization had sized the first buffer on ``scan_in[33]`` down to HB1xp67, a delay
cell, which the chain-head script does not follow. That hook runs before the stage reads its wire values and
its list of cells that the flow may not use, so it estimated wires with no RC and sized into barred cells.
``place_repair.tcl`` now sources the platform's ``setRC.tcl`` and applies ``DONT_USE_CELLS`` itself, and the
placement went through.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (func)
     - hold FF
     - other
   * - synthesis
     - -10 ps by the synthesizer's estimate
     -
     - 10,627 cells, 3,835 registers
   * - placement, ideal clocks
     - +93.0 ps (capture -452.8, shift +530.4)
     - +10.5 ps
     - overflow 0, M3 at 22.9% and M5 at 19.6%
   * - clock trees and repair
     - +0.2 ps
     - +10.0 ps
     - hold buffers 3.56% of cell area
   * - global route and repair
     - +57.3 ps
     - +12.4 ps
     - hold buffers 5.79%
   * - detailed route, ECO, fill
     - +58.8 ps
     - +15.1 ps
     - 0 router markers, 17,222 cells, 2,578 um2
   * - sign-off slack and electrical
     - +50.0 ps (func and capture)
     - +13.9 ps (shift and capture)
     - PASS, electrical PASS

Sign-off's worst setup path is a port path::

    feat_ready (in)        input external delay 550 ps
    _17768_/Y (OA331x2_ASAP7_75t_L)
    u_reorder.feat_valid$_DFF_P_/D
    0.0501   slack (MET)

Every mode met at SS, TT and FF. Sign-off timed the slices by their Liberty views, not flat, and read the
reorder macros' typical view at every corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan chains
     - 12 of 314 to 315 flops (0.32% apart), 13 lockup latches, longest hop 343.3 um
   * - spares
     - 36 clusters, 432 cells, 2.99% of the logic cells, every logic cell within 19.0 um
   * - spine utilization
     - 14.8%, 198 cells in the channels
   * - cell shares (final layout)
     - SLVT 0%, hold buffers 6.10% of cell area
   * - pin sides
     - PASS on the placed DEF, 365 south, 530 north, 93 west
   * - early sign-off on the placed DEF
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc passed
   * - GDS
     - 133 MB, merged with the slice's GDS, the fake macros left empty

Base part
---------

The shared scripts that this pass changed (``bumps.py`` takes the level named in its title line, the top's
make rules list the large top's own scripts and check the pin sides) were checked by rebuilding the base top
from synthesis with ``make THREADS=8 hge_top-final`` into a scratch build folder. Its final DEF and netlist
are equal to release 2.1's by ``cmp``, and its stitched chain description equals the base build's.

Open
----

The spare cover takes 36 clusters where about 1.5% of the logic cells would be 22, because it follows the
extent of the top's cells over a spine 113 um taller than the base part's. The setup margin of +50 ps is below
the +75 ps that the base top holds at 1.1 GHz. The whole sign-off, the chain file, the scan shift, four-state
and MBIST simulations, the drop analysis, power and equivalence were not run on this pass.
