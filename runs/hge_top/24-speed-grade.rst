Speed grade at 1.1 GHz
======================

The top was synthesized from the revision-2 RTL with core_clk at 909 ps against the views of
the slice's third layout at 1.1 GHz (run record "Speed grade at 1.1 GHz" of the slice), and
taken through the release 1.2 flow with ``THREADS=8``. Its pins are placed from the committed
placement of release 1.2 (``flow/hge_top/pin_placement.txt``), so the die, the 987 signal pins
and the supply shapes are those of the 1.2 abstract. The 1.0 GHz figures come from
``make hge_top-groups`` on the final DEF of the release 1.2 build with its sign-off parasitics,
the 1.2 slice views and the 1.0 GHz constraints of that commit.

The first layout was built against the slice's second views, whose outline had grown to
87.588 x 173.34 um. Its floorplan gave a 237.492 x 356.400 um die, and the pin placement
stopped::

    [ERROR FLW-0032] pins: the die 0.0 0.0 237.492 356.4 differs from the committed outline 0.0 0.0 237.276 355.86

The slice's outline is now frozen, and the second layout has release 1.2's die. A run of the
sign-off timing with ``THREADS=6`` rebuilt the top from placement, because the thread count is
part of the layout stamps. It was stopped, and the layout was rebuilt with ``THREADS=8``.

Every group of the top had more than 91 ps at 1.0 GHz, so none needed a gain. Slack is the
worst of func and capture at SS (mbist is timed by func in the flow). At placement the clock
tree is not built and the port paths are not yet repaired.

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 GHz, release 1.2
     - placement
     - global route
     - final, flow extraction
   * - slice outputs to the top
     - +279.5 ps
     - +180.9 ps
     - +173.6 ps
     - +183.3 ps
   * - top into the slices
     - +233.4 ps
     - +125.1 ps
     - +146.8 ps
     - +171.7 ps
   * - reorder-buffer reads
     - +288.3 ps
     - +145.2 ps
     - +197.4 ps
     - +207.7 ps
   * - input ports
     - +165.0 ps
     - -7.9 ps
     - +83.1 ps
     - +102.0 ps
   * - output ports
     - +170.7 ps
     - -48.1 ps
     - +106.9 ps
     - +110.4 ps
   * - core_clk to fabric_clk and tck
     - +778.2 ps
     - +624.1 ps
     - +640.8 ps
     - +650.4 ps
   * - fabric_clk and tck to core_clk
     - +360.4 ps
     - +666.9 ps
     - +381.8 ps
     - +376.4 ps

The crossing groups are bounded by ``set_max_delay`` at one core period, 909 ps. Sign-off's
slack and electrical checks passed on the final layout
(``make hge_top-signoff-timing``)::

    PASS  electrical   25 of 25 items passed, 258 s
    PASS  slack        84 of 84 items passed, 259 s
    figures: period_ns=0.909 setup_slack_ns=0.092611 hold_slack_ns=0.01443

No means beyond synthesis at the new period was applied at the top.
