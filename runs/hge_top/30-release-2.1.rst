Release 2.1 of the top
======================

Release 2.1's top carries the new register gates of the sample and table-load ports, the
broadcast, the routed beat, the configuration and read-data registers and the reorder
buffer's flags and head, with the four slices of release 2.1. It was built by
``make release THREADS=8 SIGNOFF_JOBS=12`` in a fresh clone of commit 70f4a35 with ``build/``
empty, and its final DEF and netlist equal those of a run of the same steps in the working
checkout byte for byte.

Sign-off
--------

::

  SIGNOFF PASS hge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=155.68 period_ns=0.909 setup_slack_ns=0.082206 hold_slack_ns=0.012784 ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup / hold slack, worst of four modes at SS and FF
     - +82.7 / +11.8 ps
     - +82.2 / +12.8 ps
   * - flat setup / hold across the hierarchy
     - +28.5 / +10.3 ps
     - +40.3 / +11.5 ps
   * - peak power with the slices, TT
     - 158.11 mW
     - 155.68 mW, goal at most 158.9 mW
   * - top's own clock / sequential / combinational at peak
     - 1.38 / 2.03 / 1.22 mW
     - 1.26 / 1.12 / 1.29 mW
   * - static IR drop at peak, worst rail
     - 0.957%
     - 0.946%, share 2.1%
   * - idle power of the whole block, TT
     - 110.92 mW
     - 11.68 mW
   * - cells, cell area
     - 16,415, 2,510.2 um²
     - 16,653, 2,550.7 um²
   * - SLVT share, hold buffers
     - 0%, 5.23%
     - 0%, 5.67%
   * - spares
     - 336 in 28 clusters (2.09%, 19.1 um)
     - 312 in 26 clusters (1.91%, 19.0 um)
   * - mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20

The release run at the end of ``make release`` (``--release``, with the recorded figures) gave
``SIGNOFF PASS hge_top: 29 passed``, the record and levels checks among them.

Idle power by part, in mW, from ``make idle-power`` on the final layouts with the TT
parasitics of both sign-off runs::

  part                                               top  u_slice0  u_slice1  u_slice2  u_slice3    slices     block
  table banks (fakeram_256x64), estimate           0.000     0.000     0.000     0.000     0.000     0.000     0.000
  reorder macros (fakeregfile_64x64), estimate     0.000     0.000     0.000     0.000     0.000     0.000     0.000
  clock network                                    0.920     0.576     0.576     0.576     0.576     2.303     3.223
  registers                                        0.318     0.727     0.726     0.722     0.718     2.893     3.211
  combinational cells                              0.000     0.000     0.000     0.000     0.000     0.000     0.000
  leakage, macros (estimate)                       1.031     1.031     1.031     1.031     1.031     4.125     5.156
  leakage, standard cells                          0.005     0.021     0.020     0.020     0.020     0.082     0.087
  total                                            2.275     2.355     2.353     2.349     2.345     9.403    11.677
  pins 332618: 328885 from the simulation (98.88%), 3733 from the clock definitions, 0 without activity
  idle_power: PASS, 11.68 mW at idle against 20 mW

Against the budget of the specification's section "Idle power and clock gating", the banks'
gates, trees and registers together take 6.43 mW of the 11.1 mW allowed them, and the block
is 8.3 mW under the limit. The top's own registers fell from 1.53 to 0.32 mW and its clock
network from 1.22 to 0.92 mW, and each slice's registers from about 1.14 to 0.72 mW and its
clock network from 0.92 to 0.58 mW.

The peak of the top with its slices fell by 2.43 mW: 1.47 mW in the four slices and the rest in
the top's own registers, whose port, broadcast and configuration groups now load only with
valid data. The reorder macros count 1.63 mW each at peak, as before.

A pre-release sign-off of the top in the working checkout failed its levels check, because
stale partial runs of the slice under ``build/signoff`` stood beside the whole one, and the
top's power then left out the slices (18.43 mW). With those runs removed, the levels check
passed and the top read 155.68 mW. The release build starts with ``build/`` empty, so it has
no such runs.

Four-state reset on the final netlists
--------------------------------------

``make own-checks-all`` runs the four-state reset simulation on the RTL. For design review row
I1 it was also run on the final netlists of both levels, which the release build made again
byte for byte, with the same script::

  python3 scripts/fourstate_reset.py --design build/hge_top/final/hge_top.v build/hge_slice/final/hge_slice.v \
    --work WORK --core-period-ns 0.909
    phase               smp_ready     feat_valid      tbl_ready  ahb_hreadyout      ahb_hresp            tdo
    power-up            known 560      known 560      known 560      known 560      known 560      known 560
    core_rst_n          known 600      known 600      known 600      known 600      known 600      known 600
    fabric_rst_n        known 600      known 600      known 600      known 600      known 600      known 600
    trst_n              known 600      known 600      known 600      known 600      known 600      known 600
  fourstate_reset: PASS, every control output known after each reset, core_clk at 0.909 ns

Not checked here: the mutants of release 2.1 by hand, and a pattern generator's model of the
gates.
