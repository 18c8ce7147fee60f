Denser M5 straps, not taken
===========================

The IR drop of run 06 left only 4% of the slice's limit of 0.3%, with its worst point at a clock leaf
buffer in the logic channel. A copy of the flow was run outside the build folder with the M5 strap pitch
halved from 5.4 um to 2.7 um (``PDN_M5_PITCH=2.7``), everything else equal, to see what it costs.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - M5 pitch 5.4 um
     - M5 pitch 2.7 um
   * - setup WNS at SS, ps
     - +45.5
     - +16.3
   * - hold WNS at FF, ps
     - +10.2
     - +11.3
   * - cells
     - 16,500
     - 17,470
   * - hold buffers, share of cell area
     - 5.43%
     - 7.90%

Hold repair after the tree left ``hold -67.7 ps`` at SS with the denser straps, and the later stages needed
1,000 more hold buffers to close it, which brought the share within 0.1 point of the 8% limit. The cause was
not analysed further and the IR drop of the variant was not measured. The grid stays at 5.4 um, and the
second sign-off run then measured 0.259% on the unchanged grid.
