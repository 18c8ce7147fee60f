Repair over the slices
======================

Run 07 left open why repair after global routing buffered nearly every net into or over the slices. The
global-route log of the layout that runs 08 and 09 signed off names the cause itself::

    [INFO RSZ-9914] 294 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0037] Found 142 long wires.
    [INFO RSZ-9970] Found 1 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
    [INFO RSZ-9972] Found 5273 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 5027 buffers in 4769 nets.

The router's repair cures nets that switching neighbours could disturb, and it does so without being asked
for nets into hardened blocks and for wires over them. That is a repair against crosstalk. No limit of the
specification or of sign-off asks for it, because sign-off judges only the Liberty and SDC limits of slew,
capacitance and fanout. The other candidates did not drive it. The 294 nets of RSZ-9914 were within their slew
and capacitance limits, and the 142 long wires are too few to come from the distance between the slice pins
and their spine registers. Neither message appears once the crosstalk repair is off.

Diagnosis
---------

The global-route stage was run again on the same clock-tree database of that layout, with the same slice
views, once with the crosstalk repair switched off. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure, after repair on the global routes
     - crosstalk repair on (run 09 layout)
     - crosstalk repair off
   * - nets buffered into or over blocks
     - 4,769, with 5,027 buffers
     - none
   * - top cells
     - 22,823
     - 17,815
   * - cell area
     - 3,044.6 um2
     - 2,620.1 um2
   * - hold buffers
     - 169.6 um2 (5.57%)
     - 175.9 um2 (6.71%)
   * - func_ss setup
     - +95.2 ps
     - +136.4 ps
   * - func_ff hold
     - +9.6 ps
     - +10.0 ps

Setup improved by 41 ps once the buffers were gone, since they sat on the paths into the slices. The hold
buffers did not come from these nets. They are analysed in "Clock trees of the gated reorder macros".

Fix
---

``tools/hooks/top_repair_settings.tcl`` switches the crosstalk repair off at the start of the floorplan
stage. The setting is kept in the database, so the clock-tree and routing stages follow it, and each later
stage log states that it was read from the file. The electrical limits are judged on the final layout in
"Power grid at peak", where they pass.

Not checked
-----------

This comparison ran on the old netlist, before the reorder macros' clocks were gated, and was not routed in
detail.
