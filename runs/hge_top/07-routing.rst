Routing the top
===============

Global routing used M2 to M7 for signals and M4 to M7 for clocks, with a 0.25 adjustment on every layer, and
was clean from the first run on this floorplan::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Repair on the global routes then buffered nets that run into or over the slices::

    [INFO RSZ-9972] Found 5264 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 5058 buffers in 4830 nets.
    [INFO RSZ-0032] Inserted 1157 hold buffers.

That took the top from about 17,000 to 23,000 cells and its hold buffers from 3.6% to 6.4% of cell area. Setup
and hold still met in every scene, so the run went on to detailed routing, and the cause is left open below.

Slice pins off the track grid
-----------------------------

The first detailed route stopped before routing::

    [ERROR DRT-0073] No access point for u_slice3/bist_done (hge_slice). 2077 pins have none

The floorplan placed each macro at an exact origin. The north slices sat at y = 183.06 um and the reorder
macros at 28 um steps, neither on the pitch of its pin layer (M6 at 0.064 um for the slices, M4 at 0.048 um for
the reorder macros). The floorplan script now rounds each origin down onto that pitch, and stacks the reorder
macros 28.128 um apart, which clears the spacing of their M4 edges. At 28.032 um six M4 spacing markers were
left between neighbours.

Slice pins beside the reorder columns
-------------------------------------

The next route ended with 79 markers, nearly all where the reorder-buffer columns touched the north slices::

    violation type: Short
        srcs: net:net12164 net:net12334
        bbox = (87.6000, 243.6370) - (87.6240, 243.7550) on Layer M5

The slices' M6 pins are one per track along that edge, and the macro grid's M5 and M7 straps began 0.24 um
beyond the slice. A pin under a top M6 strap had two M5 tracks to leave by. Each column now stands 2.16 um
clear of its slice (PIN_ESCAPE in the floorplan script), and the die is 4.32 um wider, so the 5.64 um gap
between each column and the keep-out stays as before. The scan pins on the south edge also keep 1 um clear of
the slices, after two markers between chain-end wires and a slice corner.

.. list-table::
   :header-rows: 1

   * - floorplan
     - die
     - router markers
     - func_ss setup, routed
     - func_ff hold, routed
   * - columns against the slices, exact origins
     - 232.956 x 356.130 um
     - stopped (DRT-0073)
     -
     -
   * - origins on the pin pitch
     - 232.956 x 356.130 um
     - 79
     - +122.7 ps
     - +10.6 ps
   * - columns 2.16 um clear
     - 237.276 x 356.130 um
     - 9
     - +116.6 ps
     - +10.3 ps
   * - scan pins 1 um clear, macros 28.128 um apart
     - 237.276 x 356.130 um
     - 0
     - +111.1 ps
     - +9.7 ps

The last layout reached GDS with 23,033 cells of 3,055.4 um2, 195.0 um2 (6.38%) of it hold buffers, no
router marker and no antenna violation. Every scene met setup and hold on the extracted routes, with func_ss at
+111.1 ps and the worst hold +9.7 ps at FF.

Open
----

The buffering of nets over the slices was not examined. The nets that it names and the limit it guards
against are not reported, and sign-off judges only the Liberty and SDC limits, so it may be padding that can be
switched off. The die grew past the plan's 234 um width, and the bump sources were written again from the new
geometry.
