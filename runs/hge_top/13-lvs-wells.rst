LVS wells of the top
====================

Both sign-off runs of the top failed LVS on n-wells inside the four slices, while the slice's own run passed
wells on the same GDS::

    fail wells: 1880 n-wells reach no tap (fill every row): 203.013,337.75 um, 203.013,311.29 um, ...

The first point is the centre of a well in the logic channel of ``u_slice3``, 0.27 um tall and 28.9 um long,
which holds five of the slice's TAPCELL_ASAP7_75t_R cells.

Cause
-----

The merged GDS draws the slices as their own GDS does. The slice cell in the top GDS holds the same 388,386
instances and shapes as the slice's GDS, with its 2,849 taps and its fill. Over the slices the top draws only
its grid, straps from M7 up and their vias down to the slices' M6, and no fill, tap or device layer. The
mirrored pair fails exactly as the other pair, with 470 wells in each slice. Every one of the 3,163 n-wells
of the merged GDS touches a tap cell.

The merge reads the kit's cell GDS first and the slice's GDS after it, and a cell that both define (every
standard cell that the top also places) comes in once with each shape twice. The shapes are equal, and the
checks read them merged, so this plays no part here.

The well check counts an n-well as tapped only through a well-tap master that the top's own database places.
The top places TAPCELL_ASAP7_75t_L, the platform's tap for its first threshold (LVT), and the slice places
TAPCELL_ASAP7_75t_R, so none of the slices' taps counts at the top. Of the 634 wells in each slice, 470 hold a
logic cell whose master the top also places, and these are the 4 x 470 = 1880 that fail. The other 164 hold
only masters that the top does not use, such as the slice's SLVT cells, and are not judged.

Fix
---

Both levels must place the same tap master. The slice's layout settings name TAPCELL_ASAP7_75t_R, and the top
is to take the same cell through ``TAP_CELL_NAME`` in its own. The two taps have the same size, pins and
drawing apart from the LVT layer, so only the tap step and the stages after it change.

Until the top is rebuilt, a copy of its DEF stands in for that layout. In it the 3,629 TAPCELL_ASAP7_75t_L
instances are renamed TAPCELL_ASAP7_75t_R, and it was merged by hand with the commands of the merge rule and
the same slice GDS. The unchanged DEF was merged the same way, and the result differs from the sign-off run's GDS
only in its time stamps. Both went through ``signoff run --only lvs`` with a copy of the top's configuration
whose files name the merged GDS, the DEF and the slice's files of that sign-off run.

.. list-table::
   :header-rows: 1

   * - layout
     - run folder
     - wells
     - other LVS items
   * - built top, taps TAPCELL_ASAP7_75t_L
     - build/signoff/hge_top_full
     - 1880 untapped
     - pass
   * - hand merge, taps TAPCELL_ASAP7_75t_L
     - build/signoff/lvs_wells_before
     - 1880 untapped, the same points
     - pass
   * - hand merge, taps TAPCELL_ASAP7_75t_R
     - build/signoff/lvs_wells
     - 0 untapped
     - pass (989 ports, 24,376 nets)

The last run also fails the pending row of the wells, because nothing fails under it. The row stays until the
rebuilt top shows the same.

Not checked
-----------

The top was not rebuilt with the new tap, so the figures rest on the renamed DEF. DRC did not run on it. The
deck's only rule on the threshold layers forbids two of them to overlap, which a tap without one cannot break.
Timing is not affected, because a tap has no signal pin.
