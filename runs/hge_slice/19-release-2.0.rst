Release 2.0
===========

``make release THREADS=8 SIGNOFF_JOBS=12`` built both levels from a fresh clone of commit
8419b39 with ``build/`` empty. Its own checks stopped on the checks of revision 2's retired
metal-only change, and ran again with the hand-off and the release runs in the same build at
commit 3fcdb60, which only took those checks out. The slice's sign-off run recorded its figures and signed the
slice off at 1.1 GHz::

    SIGNOFF PASS hge_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone without the locked files beside it. This
layout carries every change of the run record "Speed grade at 1.1 GHz": synthesis at 0.909 ns,
the frozen outline, the three inverters kept out of repair, the lockup latches clocked ahead
of their gates, and the new spare plan, which keeps the slice's 23 clusters because the share
sets their count.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (1.0 GHz)
     - release 2.0 (1.1 GHz)
   * - setup SS / hold FF, worst of four modes
     - +34.1 / +9.5 ps
     - +28.9 / +7.2 ps
   * - IR VDD / VSS at peak (limit 0.3%)
     - 0.185% / 0.176%
     - 0.204% / 0.204%
   * - power over the full-rate phase, TT
     - 31.53 mW
     - 34.68 mW
   * - cell area (sign-off)
     - 2,566.2 um2
     - 2,583.0 um2
   * - SLVT share, hold buffers (of the logic)
     - 10.72%, 5.37%
     - 9.89%, 4.89%
   * - spares: clusters, cells, share, largest distance
     - 23, 276, 1.67%, 19.0 um
     - 23, 276, 1.67%, 18.3 um
   * - lines, branches, mutants, control mutants
     - 100%, 98.6%, 27 of 30, 20 of 20
     - 100%, 97.9%, 27 of 30, 20 of 20

Power rose by 10%, as the clock did. The worst setup path is now inside the scheduler
(``index.index_low[8]`` to ``scheduler.older[50]``, +28.9 ps), and the bank reads are no
longer the slice's worst paths. Flat timing across both levels gave +28.5 ps setup and
+10.3 ps hold. Branch coverage fell from 98.6% because the narrow run took the second config
seed's place in the bench. The scan check found 16 chains of 196 to 197 cells (0.51% apart),
and the shift simulation moved 394 cycles through them with no mismatch.
