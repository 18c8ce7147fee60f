Spare cells
===========

The slice now carries spare-cell clusters, placed after detailed placement by
``flow/common/spares.tcl`` with the settings of ``flow/common/spares.mk``. Four layouts were
built before the release settings, each with ``THREADS=8`` from the same synthesis.

The first placement tied only the inputs that the cell library marks as signal pins, so the
flip-flop's clock (a clock pin) stayed open. Sign-off's structure check found it on the
routed slice::

    FAIL  structure    6 of 7 items passed, 48 s
            fail undriven: 19 undriven nets and pins not listed under [[allow]] what = "undriven":
            spare_c00_dff0.CLK, spare_c01_dff0.CLK, ...

With every pin but the supplies tied, the second layout (19 clusters, 228 cells) passed the
21 layout, logic and timing checks of ``signoff run --only`` (build/signoff/slice_spares):
setup +25.2 ps, hold +9.4 ps, IR 0.211%, 31.46 mW. ``scripts/check_spares.py`` on its final
DEF then showed that the clock tree and repair add about 13% to the logic cells, so 1.55%
at placement became 1.37% of the final cells. The clusters are now planned for 1.2 times the
placed cells.

In the third layout (23 clusters, 276 cells) the final DEF showed two misses that placement
alone cannot see. Repair put ``hold3419`` at (67.4, 170.0) um, at the top of the channel,
27.5 um from a spare and 7 um beyond the placed logic, and moved the lockup latches at the pin
edge inward, to 2 to 4 um of cluster 8. The clusters now cover the free sites within 12 um of
the logic as well as the logic, at 19 um, and stand 10 um from the latches at placement.

The fourth layout passed the spare check on its final DEF (1.67%, 18.1 um, every latch over
5 um away). Its reading for the design review (rows E1 to E12) found that repair had moved
``scan_lockup_12_0`` by 12.3 um, to 5.78 um of a spare. The placement now keeps 15 um from
the latches, and the clusters that bring the count to the share go where the most logic
cells share the fewest spares. The release build carries that fifth layout, and its figures
are in the run record "Release 1.1" of the slice.

.. list-table::
   :header-rows: 1

   * - layout
     - clusters, cells
     - share of final logic cells
     - largest distance
     - result
   * - first
     - 19, 228
     - not measured
     - not measured
     - spare flop clocks open (structure)
   * - second
     - 19, 228
     - 1.37%
     - 18.2 um
     - share under 1.5%
   * - third
     - 23, 276
     - 1.67%
     - 27.5 um
     - a hold buffer out of reach, latches within 5 um
   * - fourth
     - 23, 276
     - 1.67%
     - 18.1 um
     - pass, one latch 5.78 um away
   * - fifth (release)
     - 23, 276
     - 1.67%
     - 19.0 um
     - pass

The layouts of the first four runs are not kept, and only the figures above remain.
