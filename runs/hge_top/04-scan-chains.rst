Top scan chains
===============

The flops of the top were swapped to SDFH after the floorplan and stitched by location into chains 64 to 75
after the first global placement. The TAP's 61 flops stay off the chains.

The first stitch failed at the floorplan's swap, because the TAP's status synchronizer is a plain DFFHQN on
tck::

    [ERROR FLW-0011] scan_stitch: u_control.u_tap.u_status_sync.q\[0\]$_DFF_P_ is clocked from 'tck'

The swap now leaves every flop of ``u_control.u_tap`` alone. The second stitch put the AHB slave's
fabric_clk flops at the head of chain 64, so the chain left its scan_in port on core_clk straight into a
fabric_clk flop, which the 1.0 ns crossing bound cannot hold against the 4 ns input delay::

    Startpoint: scan_in[64] (input port clocked by core_clk)
    Endpoint: u_control.u_ahb.ahb_hrdata[14]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by fabric_clk)
    -3034.4   slack (VIOLATED)

The fabric_clk flops now sit in the middle of chain 64, between two lockup latches, so every chain starts and
ends on core_clk.

.. list-table::
   :header-rows: 1

   * - figure
     - before scan
     - chains stitched
   * - scan flops in chains
     - 0
     - 3,770 in 12 chains of 314 to 315
   * - lockup latches
     - 0
     - 2 between domains, 12 at the scan_out pins
   * - placed cells, taps aside
     - 16,234 (2,181.5 um2)
     - 16,762 (2,507.1 um2)
   * - spine utilization
     - 20.5%
     - 22.2%
   * - func and mbist setup slack
     - +157.9 ps
     - +100.2 ps
   * - capture and shift setup slack
     - -430.7 ps
     - -431.3 ps
   * - hold slack, every mode
     - +3.4 ps
     - +12.6 ps
   * - overflowed routing cells
     - 4
     - 6

The worst func path now ends at the feature port (``u_reorder.feat_data[309]`` to ``feat_data[309]``, 320 ps
before the 550 ps budget). The test-mode miss is the unsynchronized RAM bypass of run 02, with more loads.
The early sign-off run on the placed DEF gave SIGNOFF PARTIAL, with lock, placement, constrained,
exceptions and sdc passing in all four modes.

Not checked
-----------

No shift simulation was run through the chains, and hold was read with ideal clocks only. The slice views
came from the slice's placed database before its clock tree, written by its own views script into the top's
build folder.
