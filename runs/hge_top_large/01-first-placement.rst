First placement of the large top
================================

The large top was synthesized with ``hge_slice_large`` as a leaf cell and placed on the base part's floorplan
scripts. The routed large slice had no views yet, so its abstract and Liberty views were written in a scratch
folder from the slice's own placed database, with ideal clocks and placement estimates of its wires. The
outline and pin positions of that abstract are the slice's, but every figure on a path into or out of a slice
is an estimate until the routed slice's views replace it.

Floorplan
---------

``flow/hge_top/floorplan.py`` derives the die from the slice's abstract (115.830 x 229.770 um, every signal
pin on its west edge on M6) without any change:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 293.976 x 469.260 um
   * - spine
     - 62.316 um (keep-out 30 um and two strips of 14 + 2.16 um)
   * - channel between the south and north slices
     - 9.720 um
   * - keep-out
     - 131.988 313.670 to 161.988 343.670 um, centred at 70% of the die height
   * - reorder-buffer columns
     - x 117.990 and 167.626 um, y 356.180 to 468.180 um
   * - bumps
     - 6 x 10 on a 50 um pitch, 375 feed points per net

The width is two slices, the keep-out and two strips, snapped to the 0.054 um site. The height is two slices
and 10 um rounded down to whole rows, less the one row that the script spares for the base part's outline
goal, so the channel is 9.720 um where it could have been 9.99 um. The plan's estimate was 292 x 468 um.

Pins
----

``flow/hge_top_large/pins.tcl`` places the 988 signal pins after the placement without pins. Each port's side
follows its name, and its position along the side follows the slice pin that it meets directly (the scan ports
of the slice chains) or the mean position of the cells on its net. The south pins spread over the spine, the
north pins over the span between the reorder columns, and the west pins over the channel between the west
slices, alternately on two layers:

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - layers
     - span, um
   * - south
     - 365
     - 183 on M5, 182 on M7
     - 116.830 to 177.146
   * - north
     - 530
     - 265 on M5, 265 on M7
     - 127.350 to 166.626
   * - west
     - 93
     - 47 on M4, 46 on M6
     - 230.270 to 238.988

The first attempt drew every pin 83 mm deep, because the layer's minimum area came back in square database
units. Input buffers then saw 5.9 pF on their ports, and the worst path read -4.7 us. The pin depth now comes
from the minimum area in square microns (0.084 um on M5, as in the base part). ``check_top_pins.py --sides``
passes on the placed DEF, and it fails on a copy with ``feat_valid`` moved off the north edge.

Sample handshake
----------------

The first placement missed func and mbist by 91.5 ps on two endpoints::

    u_input.valid_in$_SDFF_PP0_/QN                  y 216.8
    load_slew6328/Y (BUFx3_ASAP7_75t_R)   fanout 13  y 262.7
    rebuffer3858/Y (INVx2_ASAP7_75t_L)               y 302.1
    _17785_/Y (AO21x2_ASAP7_75t_L)                   y 217.3
    _17804_/Y (OA211x2_ASAP7_75t_R)                  y 288.1
    u_input.smp_ready$_DFF_P_/D                      y 217.3
    -91.5   slack (VIOLATED)

The input stage sits halfway between the south and north slices' sample pins (y 89 to 103 and 329 to 343), and
the reorder buffer's occupancy logic sits under the keep-out, 60 to 85 um north of it. That distance is a
third longer than in the base part. The placer's buffer tree on the inverted ``valid_in`` left a load beside
the input stage behind two buffers at y 262 and 302, so the path ran north and back twice. The base part's
placement read -6.8 ps with the same scripts.

A setup repair on the placed cells, before legalization (``flow/hge_top_large/place_repair.tcl``), rebuilt
that tree. Its first version stopped the placement: the chain heads' lockup latches are placed after it, so
``scan_in[69]`` into a fabric_clk flop read 3.3 ns short and was given five INVx6 in a row, which the chain-head
script cannot follow. The repair now leaves the scan ports out in its own session.

.. list-table::
   :header-rows: 1

   * - placed, SS, ideal clocks
     - before
     - after
   * - func and mbist setup
     - -91.5 ps (TNS -93.5 ps)
     - +113.1 ps
   * - capture setup
     - -460.4 ps
     - -308.2 ps
   * - shift setup
     - +487.8 ps
     - +487.6 ps
   * - hold, every mode
     - +19.1 ps
     - +18.7 ps
   * - global-route overflow (scratch route)
     - 0
     - 0, M3 at 22.9% and M5 at 19.5%
   * - spine utilization
     - 14.9%
     - 14.8%
   * - spare clusters
     - 39 (3.18% of the logic cells)
     - 37 (3.04%)

Capture misses on the RAM bypass's fan-out into the reorder buffer, as the base part's placement does
(-460.6 ps there). Placement repairs func alone, and the repair after the clock trees closes capture.

Scan and spares
---------------

The stitch made 12 chains of 314 to 315 flops (0.32% apart) with 13 lockup latches, and its longest hop is
323.9 um (211.2 um in the base part). Chain 69 enters an AHB flop off core_clk and gets a head latch.

The spare cover needs 37 clusters at the 19 um reach, 3.04% of the logic cells against about 1.5%. The base
part needs 26 (2.20%). The top's cells spread over a spine 113 um taller, and the cover follows their extent,
not their count. A placement at density 0.70 in place of 0.55 was tried to pack them, and stopped at the chain
heads before the spares were placed, because repair had put a delay cell on ``scan_in[32]``, which the
chain-head script does not follow (mended in run 02). The share stays open.

Early sign-off
--------------

``signoff run signoff/hge_top_large.toml --early`` on the placed DEF gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing. The slice had no Liberty at its configured path, so paths
into and out of the slices were not judged.
