M5 straps over the logic channel
================================

The peak-window sign-off of run 10 failed the slice's share of the IR drop on both rails::

   fail ir drop/VDD: 0.31614 % (at most 0.3), 2.21 mV at clkbuf_0__03660_ (41.04, 128.79)
   fail ir drop/VSS: 0.42386 % (at most 0.3), 2.97 mV at clkbuf_0__03660_ (41.04, 128.52)

The buffer named there is not the root of core_clk but the root of the gated clock behind
``interp.z_gate``, a BUFx12f in the logic channel. One of its own leaf buffers, also a BUFx12f, sits on the
flipped row below it, and the two share the VSS rail at y = 128.52 um. Together they draw 31 uW in the power
window, about 45 uA. The drop along that rail in the sign-off voltage file shows where the 2.97 mV comes
from::

   PHY_EDGE_ROW_471_3_Left_2370      38.826  1.409 mV   beside the strap at 39.1 um
   clkbuf_0__03660_                  41.040  2.967 mV
   FILLER_472_804                    44.496  1.528 mV   beside the strap at 44.5 um

About half of it falls along the 18 nm M1 and M2 followpin rails, which together have about 28 ohm/um, over
the 1.4 um and 3.5 um to the M5 straps on either side. The other half falls in the via stacks from M2 to M5
and the M5 straps down from the M6 pins, which the channel's clock buffers share. The M6 straps are the supply
pins, so nothing of it falls there. Plotted, the voltage file of run 10 shows the whole channel warmer than
the strip, with streaks of 1.7 to 2.0 mV at other clock buffers, so moving one buffer would have left the next
one close to the limit.

The grid script now finds the bank columns by query, takes the rows between them less the macro halo, and
adds M5 strap pairs there halfway between the core straps, which halves the strap pitch over the channel
only. For this floorplan that is five pairs from x = 41.826 um, and the strip and the banks keep the 5.4 um
pitch. The grid log reports::

   pdn: channel rows from 38.754 to 67.714 um, 5 more M5 strap pairs from 41.826 um

The change was judged after the clock tree first. There the flow's setup slack at SS moved from +19.9 to
+17.2 ps and the hold buffers from 3.18% to 2.87% of the cell area, so the slice was routed. The layout
checks were then run on the routed slice (``signoff run signoff/hge_slice.toml -j 4 --only
layout,decks,timing --out build/signoff/slice_layout``)::

   drop/VDD: 0.21943 % (at most 0.3), 1.54 mV at clkbuf_leaf_0_core_clk (14.256, 47.25)
   drop/VSS: 0.23286 % (at most 0.3), 1.63 mV at clkbuf_0_core_clk (14.85, 86.4)

The worst point moved to the core_clk tree in the strip, where the grid is unchanged. The channel's worst
VSS drop is now 1.45 mV, at the same gated-clock root. The only item that failed was the pending row of the
IR drop, which had nothing left to cover and has been removed. The same checks then passed in full
(``--out build/signoff/slice_final``), with antenna not applicable on this kit.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 10
     - channel straps
   * - IR drop VSS / VDD, % (limit 0.3)
     - 0.424 / 0.316
     - 0.233 / 0.219
   * - worst VSS drop in the channel, mV
     - 2.97
     - 1.45
   * - power in the window, mW (TT, bank power an estimate)
     - 31.48
     - 31.45
   * - setup WNS, SS, ps
     - +40.8
     - +22.7
   * - hold WNS, FF, ps
     - +12.2
     - +9.4
   * - clock skew / latency at SS, ps
     - 22.1 / 161.5
     - 18.4 / 164.6
   * - port register skew from the mean, ps (limit 50)
     - 12.5
     - 11.0
   * - clock-pin slew at TT, ps (limit 60)
     - 33.3
     - 30.9
   * - cells, cell area in um2
     - 16,454, 2,534.7
     - 16,570, 2,529.5
   * - hold buffers, share of cell area (limit 8%)
     - 5.49%
     - 5.44%
   * - SLVT, share of cells (limit 25%)
     - 9.13%
     - 7.40%
   * - signal wire length, um
     - 120,530
     - 120,643
   * - router markers, DRC and LVS
     - 0, pass, pass
     - 0, pass, pass

The straps cost 18 ps of setup. The worst paths are now the bank reads through the return crossbar into
``return_path.corner_xy_step`` (+22.7 to +28.7 ps), which cross the channel where the new via stacks stand,
where run 10 was limited by the interpolator at +40.8 ps. Denser straps over the whole slice (run 08) had cost
29 ps and 1,000 hold buffers in the flow's own figures. Hold at FF stays at +9.4 ps, more than the 4 to 6 ps by
which flat timing reads it worse than the slice alone. Together with the top's 2.1% the slice's 0.23% stays within the 2.4% at peak,
but ``scripts/add_ir_drop.py`` still fails on the top's open drop of 6.27%.

The abstract and the three timing views were written again from this layout (``make hge_slice-views``),
each corner in a session of its own with only that corner's Liberty loaded, from copies of the SDC without
``set_driving_cell``. The fast view carries the fast corner's clock-to-output, as the first entry of a few
tables shows (ps):

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - core_clk to smp_credit, rise
     - 277.6
     - 193.4
     - 146.6
   * - core_clk to res_valid, rise
     - 289.6
     - 201.8
     - 152.0
   * - core_clk to bist_done, rise
     - 306.2
     - 212.8
     - 160.8
   * - hold of smp_x[0] to core_clk, rise
     - 52.2
     - 37.9
     - 32.5

The scan checks passed on the routed slice (16 chains of 196 to 197 flops, end latches within 2.0 um of
their pins, 394 cycles through every chain in the shift simulation), as did the floorplan check,
``scripts/check_cells.py``, the constraint check in all four modes, the equivalence proof of the placed
netlist and the early sign-off run. The sign-off checks ``equiv``, ``structure``, ``rtl`` and ``crossings``
passed on the final netlist (``build/signoff/slice_logic`` and ``slice_logic2``).

Flat timing (``scripts/flat_timing.py`` with the router's timer) of this slice inside the top's latest
sign-off layout passed all eight sessions, with setup at +23.4 ps (func, SS) and hold at +5.2 ps (func, FF).
The worst hold endpoints lie in the top's reorder buffer, and none of the slice's is among the 20 worst, which
reach +11.0 ps. The top was laid out against earlier slice views, so the top's own sign-off timing
against the views of this layout was not run.

The bench, coverage, mutant and gate-level checks were not run on this netlist. The bank power in the IR
figures rests on the typical Liberty view, so the drop is an estimate.
