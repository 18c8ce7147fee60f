First full sign-off of the slice
================================

The first full sign-off run took the routed slice of run 05 and ended in ``SIGNOFF FAIL``, with 23 checks
passing. Timing, clocks, routing, DRC, LVS, power and IR drop passed in every mode and corner. These items
failed::

   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   FAIL  gatesim      0 of 2 items passed
         fail synth/test=workload: fails from seed1, seed2, ones: %Error: hge_reorder_buffer.sv:213:
         Assertion failed in hge_tb.dut.u_reorder.g_check[1]
   FAIL  coverage     2 of 3 items passed
         fail branches: 76.056 % (at least 90), 108 of 142 covered
   FAIL  mutants      0 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
         fail control: 55 % (at least 70), 11 of 20 caught
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for hge_slice

The port buffers are the layout's own fault. Placement buffers every port before the chains are stitched, and
the stitch then replaces the constant on each scan_out with the chain's lockup latch, which left the 16 scan
outputs driven straight from a DLLx1. The stitch now puts a BUFx2 between each lockup latch and its pin, so
the latch drives a known load and the pin gets a port buffer like every other output. The floorplan check
follows the chain through the buffer and still finds each latch within 12.3 um of its pin.

The other failures lie outside the layout. The gate-level workload run stops in the first clock cycle, at
1 ns, in an assertion of the reorder buffer in the top's RTL. The bench holds ``core_rst_n`` high at time 0,
and from a random start state the top's synchronized reset can be low while the slice netlist still shows
random result outputs, so the assertion judges the slice before any reset has acted. It fails the same way on
the synthesized netlist, which has no layout in it. Coverage and mutants measure the testbench.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 flow estimate
     - sign-off
   * - setup WNS, func SS, ps
     - +39.0
     - +47.2
   * - hold WNS, shift FF, ps
     - +12.2
     - +8.1
   * - clock skew / latency at SS, ps
     - 22.4 / 192.5 (tree builder)
     - 27.8 / 165.1
   * - port register skew from the mean, ps (limit 50)
     - not measured
     - 16.0
   * - clock-pin slew at TT, ps (limit 60)
     - 45.6 at SS (tree builder)
     - 31.7
   * - IR drop, % of supply (limit 0.3)
     - not measured
     - 0.288 (VSS), 0.269 (VDD)
   * - router markers, DRC markers outside the stock rules
     - 0
     - 0, 0
   * - power, mW (TT, workload, bank power an estimate)
     - not measured
     - 29.2

Sign-off hold at FF came out 4 ps below the flow's own extraction, so the flow keeps its hold margin of 10 ps.
The IR drop leaves 4% of its limit. Its worst point is a clock leaf buffer in the middle of the logic channel
(41.2, 90.7 um), and the bank power in it is the Liberty estimate. After the port-buffer fix a timing run
(``--only slack,electrical``) passed all 97 items, with setup at +53.5 ps and hold at +6.1 ps.

Not checked here: the flat timing of the slice inside the top, and the scan shift simulation of the chains,
which the project's own scripts cover.
