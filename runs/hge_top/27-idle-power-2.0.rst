Idle power of release 2.0
=========================

Release 2.1 must bring the whole block's idle power to at most 20 mW at TT, at 1.1 GHz, without
raising the peak by more than 0.5%. Before any change, release 2.0 was measured by sign-off's
power figures at both levels and by the new idle power check, ``make idle-power``
(``scripts/idle_power.py``). The check simulates the final netlists of the top and its four
slices from reset through the configuration of all 16 levels and a load of every table
(4,096 beats), then holds the block idle with all three clocks running and takes the
activity of 2,000 core cycles from 100 cycles after the last transfer. Power is computed at
TT on the final layouts with sign-off's extracted TT parasitics, by level and part.

The layouts are those of the release build of commit 7dac922 (the README's Status of
release 2.0), with the check of commit 441f2b1 and core_clk at 0.909 ns.

Peak power by part
------------------

Sign-off's power check takes the workload's full-rate phase (3,974.4 to 6,668 ns).

.. list-table:: Release 2.0 at peak, TT, mW
   :header-rows: 1

   * - part
     - hge_slice
     - hge_top, own cells and macros
   * - total (power_mw)
     - 34.68
     - 158.11 with its four slices
   * - macros (macro_power_mw)
     - 24.85, eight banks
     - 153.48, four slices and eight reorder macros
   * - clock network
     - 1.47
     - 1.38
   * - sequential
     - 3.86
     - 2.03
   * - combinational
     - 4.50
     - 1.22
   * - leakage
     - 1.05
     - 1.04

The largest consumers in sign-off's instance list after the macros are the clock trees
(1.48 mW in a slice, 1.38 mW in the top), then in the slice the gather registers of the
return path (0.32 mW), the scheduler's older and younger level slots (0.36 mW), and the
interpolator's stages. In the top they are the reorder buffer's slot flags (0.34 mW), the
table-load port registers and routed beat (0.34 mW), the output register (0.28 mW) and the
configuration registers (0.27 mW).

Idle power by part
------------------

::

  part                                               top  u_slice0  u_slice1  u_slice2  u_slice3    slices     block
  table banks (fakeram_256x64), estimate           0.000    23.674    23.674    23.674    23.674    94.697    94.697
  reorder macros (fakeregfile_64x64), estimate     0.000     0.000     0.000     0.000     0.000     0.000     0.000
  clock network                                    1.217     0.920     0.920     0.920     0.920     3.681     4.898
  registers                                        1.532     1.163     1.141     1.129     1.119     4.551     6.084
  combinational cells                              0.000     0.000     0.000     0.000     0.000     0.000     0.000
  leakage, macros (estimate)                       1.031     1.031     1.031     1.031     1.031     4.125     5.156
  leakage, standard cells                          0.004     0.021     0.020     0.020     0.019     0.080     0.084
  total                                            3.785    26.809    26.787    26.774    26.764   107.135   110.920
  pins 332786: 326675 from the simulation (98.16%), 6111 from the clock definitions, 0 without activity
  idle_power: FAIL, 110.92 mW at idle against 20 mW

The check fails, as it must on release 2.0. Each bank's macro charges 1.345 pJ on both clock
edges whatever its enable, 2.96 mW at 1.1 GHz, so the 32 banks draw 94.7 mW with nothing to
do. The reorder macros' ports are already gated and draw nothing but leakage. No data toggles
in the window, so the registers' 6.08 mW is clock-pin power alone. The 40 macros leak
5.16 mW, and the standard cells under 0.1 mW, so a threshold swap would recover almost
nothing.

Budget
------

With the macros' leakage fixed, 14.8 mW is left for everything else. The budget of the
specification's section "Idle power and clock gating" gives the banks 0.1 mW for their gates,
the trees 5.0 mW and the registers 6.0 mW, which leaves 3.6 mW of margin. The means follow in
the plan's order: the bank clock gates (run record "Table bank clock gates" of the slice),
then the register groups that the instance list ranks highest among those that hold or load
only with valid data (run record "Register group gates").

The placed variant of the check (``make idle-power-placed``) on release 2.0's placed slice and
routed top gives 109.66 mW. It takes the clocks as ideal because a placed level has no tree,
so its clock-network figure is not comparable with the final one, and the placed figures
serve only to compare the means with each other.
