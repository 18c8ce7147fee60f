Spine width
===========

With the slice's first abstract (87.21 x 172.53 um, taken from the placed slice before its clock tree) the
die became 230.4 x 355.1 um and the placed top met timing in func with +85.6 ps. A scratch global route of
the placed top then showed 21 overflowed cells of the routing grid, all beside the lowest macro of each
reorder-buffer column::

    violation type: Vertical congestion
        comment: capacity:27 usage:29 congestion:2
        bbox = (96.3300, 242.8200) - (96.9000, 243.3900) on Layer -

The lowest macro of each column stands beside the keep-out for its last 22 um, and its M4 pins face the
keep-out across a 4.64 um gap, where the keep-out bars M1 to M4. The macros' pin routes and the south slices'
results meet there. Each 13 um strip beside the keep-out was widened, which moves the columns away from the
keep-out while the keep-out stays centred on the spine's axis.

.. list-table::
   :header-rows: 1

   * - strip
     - spine
     - gap at the keep-out
     - overflowed cells
     - func setup slack
     - spine utilization
   * - 13 um
     - 56.0 um
     - 4.64 um
     - 21
     - +85.6 ps
     - 21.3%
   * - 14 um
     - 58.0 um
     - 5.64 um
     - 4
     - +157.9 ps
     - 20.5%
   * - 15 um
     - 60.0 um
     - 6.64 um
     - 3
     - +111.9 ps
     - not read

The strip is now 14 um and the spine 58 um, 2 um over the plan's figure. The third micron of gap removed
only one more overflowed cell. The slack differences are within what a new placement draws, since none of
the worst paths passes the gap.

Not checked
-----------

The overflow was read from a global route in a scratch session. No detailed route was run, so whether the
last few cells route clean is open.
