Common stitch and chain description
===================================

The slice had its own stitch script, which wrote no chain description, so the project's scan checks could not
run on it. The slice now uses the common stitch of the top (``flow/common/scan_stitch.tcl``). That script
writes the chain description, and a slice step (``flow/hge_slice/scan_out_buffers.tcl``) then puts the BUFx2
port buffer between each end latch and its scan_out pin, which the electrical check of run 06 asked for. The
common script was left untouched, because the top's placement stamp hashes it.

The placement stage wrote the description, but the description was stale on the routed slice. Repair had
resized 336 of the 3,147 scan flops after the stitch, and legalization moved the latches. The final step now
reads every cell and latch of the description again from the final database and writes
``build/hge_slice/final/scan_chains.json``, which is handed off with the layout. The placement log and the
final log report::

   scan_stitch: 3147 flops in 16 chains of 196 to 197 (0.51% apart), 16 lockup latches (DLLx1_ASAP7_75t_R), longest hop 69.217 um
   scan_out_buffers: 16 scan outputs driven through BUFx2_ASAP7_75t_R
   final: chain description in build/hge_slice/final/scan_chains.json, 336 scan cells resized since the stitch

The slice was rebuilt from placement on. The scan checks were then run on the final DEF and netlist
(``make hge_slice-scan hge_slice-scan-sim``), and the 76-chain shift of the top was run with the slice's final
netlist and description.

.. list-table::
   :header-rows: 1

   * - check on the routed slice
     - result
   * - chains, lengths
     - 16, eleven of 197 and five of 196 flops
   * - balance (limit 2%)
     - 0.51%
   * - lockup latches
     - 16 DLLx1, one at each chain's end, no domain change in the slice
   * - end latch to its scan_out pin (limit 20 um)
     - at most 1.6 um, all at x = 1.40 to 1.46 um, y = 84.2 to 88.6 um
   * - load and unload, slice (limit 50,000 cycles)
     - 394 cycles
   * - shift simulation, 16 chains on the final netlist
     - PASS, no mismatch and no unknown bit
   * - shift simulation, 76 chains of the top with four final slices
     - PASS, 630 cycles for load and unload
   * - floorplan check, constraints in four modes, equivalence of the placed netlist
     - PASS

The chain lengths are those of the old stitch, because the flop count is unchanged. The common stitch cuts
its bands along the pin edge rather than from south to north, so the scan wires and the placement around them
differ. Setup at SS came out 11 ps lower in the flow's own figures, and the worst paths of the two layouts were
not compared.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - run 07 layout
     - common stitch
   * - setup WNS at SS, ps
     - +45.5
     - +34.3
   * - hold WNS at FF, ps
     - +10.2
     - +12.4
   * - cells, cell area in um2
     - 16,500, 2,525.7
     - 16,454, 2,534.7
   * - hold buffers, share of cell area (limit 8%)
     - 5.43%
     - 5.49%
   * - SLVT, share of cells (limit 25%)
     - 11.20%
     - 9.13%

The abstract and timing views of the slice were not rebuilt in this run. The pins and the outline are
unchanged, but the top still reads the views of run 07.
