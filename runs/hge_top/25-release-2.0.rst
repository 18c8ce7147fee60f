Release 2.0
===========

``make release THREADS=8 SIGNOFF_JOBS=12`` built both levels from a fresh clone of commit
8419b39 with ``build/`` empty. Its own checks stopped on the checks of revision 2's retired
metal-only change, and ran again with the hand-off and the release runs in the same build at
commit 3fcdb60, which only took those checks out. The top's sign-off run recorded its figures and signed the top
off at 1.1 GHz, with the slice's pass on the same GDS::

    SIGNOFF PASS hge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's pins come from the committed placement of release 1.2, and its hand-off compares the
2.0 LEF with it. The spare plan of this release gives 28 clusters where release 1.2's top had
38, and none of them is redundant.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (1.0 GHz)
     - release 2.0 (1.1 GHz)
   * - setup SS / hold FF, worst of four modes
     - +166.6 / +13.7 ps
     - +82.7 / +11.8 ps
   * - flat setup / hold across the hierarchy
     - +34.1 / +10.7 ps
     - +28.5 / +10.3 ps
   * - IR VDD / VSS at peak (limit 2.1%)
     - 0.851% / 0.870%
     - 0.935% / 0.957%
   * - IR of both levels at peak, at 1.25 times peak
     - 1.055%, 1.319%
     - 1.161%, 1.451%
   * - power of the block over the full-rate phase, TT
     - 144.0 mW
     - 158.1 mW
   * - SLVT share, hold buffers (of the logic)
     - 0%, 6.25%
     - 0%, 5.23%
   * - spares: clusters, cells, share, largest distance
     - 38, 456, 2.75%, 19.0 um
     - 28, 336, 2.09%, 19.1 um
   * - lines, branches, mutants, control mutants
     - 99.3%, 98.7%, 26 of 30, 18 of 20
     - 99.3%, 98.4%, 26 of 30, 18 of 20
   * - scan: chains, load and unload
     - 76, 630 cycles
     - 76, 630 cycles

The nine surviving mutants of both levels are the same rows of ``mutants.csv`` as in release
1.2's runs. The worst IR drop of the top stands over ``u_slice2`` at (43.7, 268.5) um. MBIST
ran on the final netlists at core_clk 0.909 ns, clean and with planted faults, through the
TAP and AHB, and every case passed. The macro power check found every macro at or above its
floor at 0.909 ns.
