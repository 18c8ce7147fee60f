Clock trees and repair after them
=================================

From this run on, the stages after placement run in the top's own scripts, in one session a stage, with six
timing scenes: func, shift and capture at SS and FF. mbist has the same constraints as func, so func stands
for it. The scenes read the slices' routed timing views (SS and FF), whose core_clk arcs carry the slice's
own insertion delay of about 165 ps at SS.

The tree builder balanced the slices' clock pins against that insertion delay, so the top's registers sit
about as late as the slices' registers behind their pins. The reorder-buffer macros' clock pins came out
with the registers, not ahead of them, so they were left on the tree as built::

    [INFO CTS-0901]  Latency 170.4 - 346.5 ps, skew 176.1 ps, largest slew at a register 48.7 ps, wire 8694 um
    [WARNING CTS-0912] The tree of core_clk has a skew of 16.0 ps, and routing may add 25.4 ps. That passes -max_skew.
    [WARNING CTS-0928] By the timer the registers of core_clk lie 122.5 ps apart, over all ways and edges, derates included.

The 176 ps span of the first line is the slices' pins, 170 ps in, against the registers at about 346 ps.
The two small trees, fabric_clk and tck, came out at 110 to 114 ps with under 2 ps of skew. Clock wires were
priced on M5 during the tree and its repair.

After the tree, the SDCs are read again with the tree marked as built, so that every port budget counts
from the tree's mean arrival, and then setup and hold are repaired in all six scenes with a hold margin of
10 ps.

Scan outputs
------------

The first sign-off timing run on this layout failed one electrical item::

    fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[64], scan_out[65], ...

The common stitch drives each scan_out from its end latch and marks the latch dont_touch, so no repair added
a port buffer. The tree step now puts a BUFx2 between each end latch and its port before the tree is built.

.. list-table::
   :header-rows: 1

   * - scene
     - setup before the tree
     - hold before the tree
     - setup after repair
     - hold after repair
   * - func_ss
     - +90.7 ps
     - +36.0 ps
     - +134.3 ps
     - +36.0 ps
   * - func_ff
     - +262.9 ps
     - +7.9 ps
     - +273.7 ps
     - +10.0 ps
   * - shift_ss
     - +455.3 ps
     - +36.0 ps
     - +473.8 ps
     - +35.6 ps
   * - shift_ff
     - +707.6 ps
     - +7.9 ps
     - +688.8 ps
     - +10.0 ps
   * - capture_ss
     - -497.6 ps
     - +36.0 ps
     - +134.3 ps
     - +35.6 ps
   * - capture_ff
     - +262.9 ps
     - +7.9 ps
     - +273.7 ps
     - +10.0 ps

The placement was repaired on the func SDC alone, so capture's RAM-bypass paths first met in this step. The
repair left 16,848 cells of 2,540.9 um2, with 97.3 um2 (3.83%) of hold buffers.

Not checked
-----------

The skew of the port registers against their mean is judged only by sign-off's clocks check, and the slices'
latency rests on their views, not on a flat timing of both levels.
