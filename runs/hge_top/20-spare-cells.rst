Spare cells
===========

The top carries spare-cell clusters as the slice does, placed in the hook after detailed
placement (``flow/hge_top/place_report.tcl``). Its logic runs along the spine of 62 x 356 um,
around the keep-out and into the west channel, so the reach of 20 um, not the share, sets the
count.

The first layout (32 clusters, 384 cells, 2.70% of the placed logic cells) passed the 19
layout, logic and timing checks of ``signoff run --only`` (build/signoff/top_spares): setup
+167.8 ps, hold +12.7 ps. On its final DEF ``scripts/check_spares.py`` failed twice. Repair
had put ``rebuffer4742`` at (57.7, 178.6) um in the west channel, 21.0 um from the nearest
spare, and the chain-head lockup latch that the clock-tree stage inserts came 2.7 to 4.3 um
from cluster 25, after the spares had been placed. The head latch is now inserted in the
placement hook (``flow/hge_top/scan_heads.tcl``) before the spares, so that they keep clear
of it.

In the second layout (35 clusters, 420 cells) repair put ``rebuffer4730`` at (64.2, 178.9)
um, 27.2 um from a spare, again in the west channel where no logic stood at placement. The
clusters now cover the free sites within 12 um of the logic as well as the logic, at 19 um.
The third layout (40 clusters, 480 cells) passed the spare check on its final DEF (2.90%,
18.6 um). When the margin for the latches' moves was raised for the slice, it was at first
also applied to the keep-out, and the placement stopped with 132 free sites near the logic
out of reach of any cluster. The keep-out keeps its 5 um since then, and the release build
carries the fourth layout, whose figures are in the run record "Release 1.1" of the top.

.. list-table::
   :header-rows: 1

   * - layout
     - clusters, cells
     - share of final logic cells
     - largest distance
     - result
   * - first
     - 32, 384
     - 2.32%
     - 21.0 um
     - a repair buffer out of reach, the head latch near cluster 25
   * - second
     - 35, 420
     - 2.59%
     - 27.2 um
     - a repair buffer out of reach
   * - third
     - 40, 480
     - 2.90%
     - 18.6 um
     - pass
   * - fourth (release)
     - 38, 456
     - 2.75%
     - 19.0 um
     - pass

The first layout's power and IR figures came from a run of only some checks, which did not
take the slices' power into the top's, so they are left out here.
