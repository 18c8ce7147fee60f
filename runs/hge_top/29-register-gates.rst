Register group gates
====================

With the bank gates in, the registers were the largest part of the idle power that gating can
still reach: 6.08 mW of release 2.0's 110.92 mW (1.53 mW in the top and 1.12 to 1.16 mW in
each slice), all of it clock-pin power, because no data toggles while idle (run record "Idle
power of release 2.0"). The second means gates the groups that release 2.0's power reports
rank highest among those that hold their value or load only with valid data. Sign-off's
instance list at peak put the reorder buffer's slot flags (0.34 mW), the table-load port
registers and routed beat (0.34 mW) and the configuration registers (0.27 mW) first in the
top, and the scheduler's two level slots (0.36 mW) first in the slice after the gather and
interpolator stages, which release 2.0 already gates. The groups, their enables and the
resets in them are listed in the specification's section "Idle power and clock gating".

Every enable includes the group's own synchronous reset. None of these groups is cleared by
another domain's reset, and the TAP and the AHB slave's registers stay ungated. The held
testbench passed every run on the RTL (throughput 99.2%, latency 20 cycles), and an
independent reading ran the old and new version of each changed module side by side on
random inputs and resets without a mismatch (design review rows I6 and I7).

Idle power at placement
-----------------------

``make idle-power-placed`` with ideal clocks. The slice's change is judged with release 2.0's
routed top, as the bank gates were, and the top's with both levels placed. The top's clock
network is not comparable between the two (a placed level has no tree), so only its
registers are given.

.. list-table:: Idle power at placement, TT, mW
   :header-rows: 1

   * - part
     - bank gates
     - bank and register gates
   * - registers, each slice
     - 1.16 to 1.21
     - 0.74 to 0.75
   * - registers, four slices
     - 4.72
     - 2.99
   * - registers, top
     - 1.60
     - 0.33
   * - total, release 2.0's top
     - 14.51
     - 12.39

Peak power
----------

At peak the slot flags, the scheduler's slots and the port registers still load in most
cycles, and the BIST registers stop. Sign-off's power check on the slice read 34.681 mW with
the bank gates alone and 34.311 mW with both means, the latter on the build that also
repairs setup to a margin of 20 ps (run record "Table bank clock gates" of the slice), against
the goal of 34.85 mW.

Mutants
-------

The sign-off draw on the new RTL caught 28 of 30 and 20 of 20 control mutants at the slice,
and 26 of 30 and 19 of 20 at the top. Every survivor is one of release 2.0's, at the same
place in the RTL, and none lies in a gate's enable. Release 2.0's two scheduler survivors
(an older slot set with no level waiting, an empty younger slot loaded with the incoming
level) are not among them, and this record does not say whether the draw or the gates
removed them.
