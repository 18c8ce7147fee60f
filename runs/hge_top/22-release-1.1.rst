Release 1.1
===========

``make release THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=12`` built both levels from a fresh clone
of commit 560e4dc with ``build/`` empty. After the slice, the top's sign-off run recorded its
figures and signed the top off::

    SIGNOFF PASS hge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The target then restored ``runs/signoff.csv`` from the commit, ran the own checks and
``make handoff`` on a checkout equal to 560e4dc, put the recorded file back and ran the
release checks of both levels side by side, and exited 0. The top's gave ``SIGNOFF PASS hge_top: 30 passed``,
the record check among them (excerpt in
``signoff/reports/hge_top.release.txt``). Every result file in ``build/reports`` and both
hand-off manifests name ``560e4dc``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (855b015)
     - release 1.1 (560e4dc)
   * - setup / hold, worst of four modes at SS and FF
     - +180.6 / +9.5 ps
     - +166.6 / +13.7 ps
   * - IR VDD / VSS at peak (limit 2.1%)
     - 0.849% / 0.868%
     - 0.851% / 0.870%
   * - power over the full-rate phase, TT, with the slices
     - 143.6 mW
     - 144.0 mW
   * - cell area (sign-off), standard cells of the logic
     - 2,502.5 um2, 16,418
     - 2,566.3 um2, 16,570 and 456 spares
   * - SLVT share, hold buffers (of the logic)
     - 0%, 5.89%
     - 0%, 6.25%
   * - spares: clusters, cells, share, largest distance
     - none
     - 38, 456, 2.75%, 19.0 um
   * - DRC, LVS
     - pass, 0 n-wells without a tap
     - pass, 0 n-wells without a tap
   * - die (goal at most 84,501 um2)
     - 84,437 um2
     - 84,437 um2
   * - lines, branches, mutants, control mutants
     - 99.3%, 98.7%, 26 of 30, 18 of 20
     - 99.3%, 98.7%, 26 of 30, 18 of 20

The top's synthesis changed with the slice's new timing views (10,702 cells against 10,697),
and the chain that carries the fabric_clk flops is now chain 75 (69 before). The head latch of
that chain is inserted at placement, before the spares.

Project's own checks
--------------------

``own-checks-all`` ran in the same target, on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, four modes at SS and FF
     - pass; worst setup +34.1 ps (func, capture and mbist at SS), worst hold +10.7 ps (func
       and mbist at FF)
   * - IR drop of both levels added
     - 0.185% + 0.870% = 1.055% at peak, 1.319% at 1.25 times peak, within 2.4%
   * - scan structure and shift
     - 76 chains of 196 to 315 cells, spread 0.32% in the top and 0.51% in the slice, 78
       lockup latches; 630 cycles shifted with no mismatch
   * - cell shares
     - slice SLVT 10.72%, hold buffers 5.37%; top SLVT 0%, hold buffers 6.25%; spares apart
   * - spare cells
     - slice 276 in 23 clusters, 1.67%, 19.0 um; top 456 in 38 clusters, 2.75%, 19.0 um
   * - spare netlists
     - 16 of 16 compares and 1,999 of 1,999 register cycles right
   * - four-state reset run
     - every control output known after each reset
   * - MBIST on the final netlists
     - clean: done with all 40 fail bits clear; faults: exactly fail bits 0, 2, 11, 14, 21, 25,
       31, 32, 35, 37 and 38 set by 12 planted cells; through the TAP and AHB, done 2,529 to
       2,644 ns after the start in both
   * - MBIST fault runs on the RTL
     - seeds 13 and 14, four cases each, every fail vector exact through the TAP and AHB
   * - macro power
     - 2.83 to 2.85 mW a table bank, 1.69 mW a reorder macro with 0.2 mW added, read from the
       runs that the target started
   * - spine utilization
     - 20.4%
   * - lanes builds, LANES 4 to 8
     - pass; each reaches LANES/32 within 24 cycles (latency 24 at LANES 4 to 20 at 8)
   * - exception assertions
     - pass, 6 cases
