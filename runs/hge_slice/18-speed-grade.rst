Speed grade at 1.1 GHz
======================

The slice was synthesized from the revision-2 RTL with core_clk at 909 ps and taken through
the release 1.2 flow with ``THREADS=8``. Each stage report now prints the worst setup slack of
each path group in every scene (``flow/hge_slice/path_groups.tcl``). The 1.0 GHz figures
come from ``make hge_slice-groups`` on the final DEF of the release 1.2 build with its sign-off
parasitics and the 1.0 GHz constraints of that commit, one session a mode and corner.

Three layouts were built. The first two had the outline that the synthesis sized at 54%,
87.588 x 173.34 um, and the third has the frozen outline of release 1.2.

The first layout passed sign-off's slack check (+24.8 ps setup, +9.9 ps hold) but failed
electrical::

    fail slew/func/SS: 11 pins over; worst rebuffer392/A 0.5258 ns (at most 0.32), rebuffer387/A 0.5241 ns (at most 0.32)

Setup repair had hung four INVx13 and two CKINVDCx20 on one INVx2 (``net386``, 50 to 69 fF),
and an INVx1 on an INVx13 and two INVx11. The router's timer gives 0.19 ns at those inputs,
from its own parasitics and from sign-off's alike, against 0.53 ns in sign-off, so a second
``repair_design`` after the setup repair changed nothing. The three inverters are now kept out
of the slice's synthesis and repair (``DONT_USE_CELLS``). The second layout then passed slack
and electrical (+27.6 ps setup, +10.6 ps hold).

That outline did not fit the top: its committed pin placement holds the 237.276 x 355.860 um
die of release 1.2, and the top's floorplan stopped (``FLW-0032``). The slice's core is now
frozen at 85.428 x 170.910 um (``CORE_SIZE``), the 87.48 x 173.07 um die of release 1.2, at
54.1% utilization.

Each group's target is 91 ps less its own worst slack at 1.0 GHz, plus 10 ps of margin, and
at least 75 ps for the bank reads. The gain is counted from the 1.0 GHz layout's slack less
91 ps. Slack is the worst of func, capture and mbist at SS. mbist is timed by func in the
flow, and capture has no bank read because the RAM bypass is held there.

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 GHz, release 1.2
     - needed gain
     - placement
     - global route
     - final, flow extraction
     - gain
   * - bank read (from the macros)
     - +40.5 ps
     - 75 ps
     - +23.0 ps
     - +18.8 ps
     - +31.1 ps
     - 81.6 ps
   * - grant into the selects
     - +260.9 ps
     - none
     - +315.3 ps
     - +266.5 ps
     - +266.3 ps
     - 96.4 ps
   * - return register to interpolator
     - +40.4 ps
     - 60.6 ps
     - +10.3 ps
     - +29.2 ps
     - +31.9 ps
     - 82.5 ps
   * - interpolator sum and rounding
     - +34.1 ps
     - 66.9 ps
     - +15.2 ps
     - +13.2 ps
     - +37.4 ps
     - 94.3 ps
   * - input ports
     - +148.0 ps
     - none
     - +174.1 ps
     - +115.6 ps
     - +104.3 ps
     - 47.3 ps
   * - output ports
     - +147.4 ps
     - none
     - +137.6 ps
     - +107.0 ps
     - +115.5 ps
     - 59.1 ps

Synthesis at the new period, the first of the planned means, met every group's target. It
places 17,025 cells against 16,762 in release 1.2, and the SLVT share fell from 10.72% to
8.93%, so SLVT was not spent on the limiting paths. Duplication of the grant drivers, a new
macro and channel placement and useful skew on the bank clocks were not tried, because no
group needed them. The bank clocks therefore take no skew, and the macros' input slack that
would bound it was not measured.
