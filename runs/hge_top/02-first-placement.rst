First placement of the RTL
==========================

The RTL of the top was synthesized with ``hge_slice`` as a leaf cell and placed on the designed floorplan.
The slices are the estimate abstract and Liberty view of an 89.1 x 178.2 um slice with a 400 ps
clock-to-output and a 400 ps setup at every data pin, so every figure on a path into or out of a slice is an
estimate until the slice's own views replace them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 234.198 x 366.390 um, spine 56.0 um, channel 9.99 um
   * - cells after synthesis, slices and macros aside
     - 11,272
   * - placed cells, taps aside
     - 13,729 (1,935 um2), 63 outside the spine
   * - spine utilization
     - 19.4%
   * - setup slack, func and mbist, SS, ideal clocks
     - +55.5 ps
   * - setup slack, capture and shift
     - -268.7 ps
   * - hold slack, every mode
     - -1.1 ps, before the clock tree and hold repair
   * - global-route overflow (scratch route)
     - 0, M3 at 21% and M5 at 18% of capacity

The worst path of the top's own logic in func starts at the slice::

    0.0  420.0 ^ u_slice0/bist_done (hge_slice)
   ...   820.7 ^ rebuffer3284/Y (BUFx5_ASAP7_75t_R)     fanout 42
         884.5 ^ u_mbist.fail[20]$_DFFE_PP_/D
          55.5   slack (MET)

It uses 464 ps of the slice's 600 ps outside budget, ANDing all engines' done flags into the load enable of
the 40 fail bits. It meets timing, so no RTL change is asked for.

Test modes
----------

Capture and shift miss on the RAM bypass::

    u_control.u_tap.scan_ram_bypass$_DFFE_PN0P_/QN   (tck)
    _13423_/Y (CKINVDCx16_ASAP7_75t_L)               fanout 277
    u_reorder_bist.fail[4]$_DFFE_PP_/D               (core_clk)
    -268.7   slack (VIOLATED)   against the 1.0 ns crossing bound

The SCAN_CFG bit leaves the TAP on tck and, with scan_mode high, selects the read data of all eight
reorder-buffer macros and reaches the slices' ``scan_ram_bypass`` pins without a synchronizer. The bit is
static during a test, but the crossing still has to meet the 1.0 ns bound, and 277 loads don't. The fix
belongs in the RTL: pass the bit through an ``hge_sync`` on core_clk before it fans out. The SDCs are left
as they are, and the miss stands until then.

Unchecked
---------

No clock tree, scan chains or routing were built. The early sign-off run passed lock, placement,
constrained and exceptions, and failed ``sdc`` only on the derate of the slices, because the estimate
Liberty view is one file for every corner.
