Flat timing of both levels
==========================

The top's final netlist and parasitics were timed together with four copies of the slice's, in every mode at
SS and FF, by ``scripts/flat_timing.py``. The layouts are the final ones of commit b95ae36, whose DEFs begin
their SHA-256 with d3428116 (slice) and 7662e1e7 (top), with the netlists and SS and FF parasitics that
sign-off extracted from them in ``build/signoff/hge_slice_full`` and ``build/signoff/hge_top_full``.

Failing paths
-------------

The first run failed capture mode at both corners::

    capture  SS         -953.0  -761666.2       30.6        0.0           0  FAIL
    capture  FF          -45.1    -1045.2        5.2        0.0           0  FAIL

    Startpoint: u_bypass_sync.q$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_slice1/return_path.corner_xy_step[16]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
      752.6182 v load_slew12311/Y (BUFx2_ASAP7_75t_R)
      807.4632 v u_slice1/_15749_/Y (AND2x2_ASAP7_75t_R)
     1533.1483 v u_slice1/rebuffer379/Y (BUFx5_ASAP7_75t_R)
                                     -952.9583   slack (VIOLATED)

Every failing endpoint is a register of a slice's return path, and every path starts at the top's RAM-bypass
synchronizer. The bypass bit enters the slice on ``scan_ram_bypass``, is gated with scan_mode and fans out to
the read-data multiplexers of all eight banks, so a single-cycle path through it crosses 700 ps of buffer tree
and then the whole interpolator input stage.

The paths from trst_n into the TAP and from the AHB slave's fabric_clk registers into the core_clk configuration
registers, which the open item named, are the first ones that the log prints, because the report lists its
worst path group by group. They meet their bounds by 750.8 and 397.3 ps.

Cause and fix
-------------

The slice's own SDC holds ``scan_ram_bypass`` by case analysis in every mode, at 1 in capture and shift and at
0 in func and mbist, because the TAP sets the bit before a pattern. The slice's sign-off therefore never times
these paths, and neither does the top's, because the slice's timing view is written from its func SDC and has
no arc from that pin. The flat run read only the top's SDC, in which the pin is driven by a register, and so it
timed the path that both levels leave out.

The flat run now reads the slice's SDC of the same mode in a scratch interpreter, keeps only its
``set_case_analysis`` lines and sets each of them on the pin of every slice copy. A pattern that matches no pin
stops the session. The constraints are unchanged.

Without ``--slice-run`` and ``--top-run`` the script took the newest sign-off output of each level, whatever
layout it came from and even while a run was still writing it. It now takes the newest output whose report
names the level's current final DEF with the same digest, and fails when there is none.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS before
     - setup WNS after
     - hold WNS after
   * - func SS / FF
     - +40.8 / +258.7 ps
     - +40.8 / +258.7 ps
     - +30.6 / +5.2 ps
   * - shift SS / FF
     - +267.6 / +617.3 ps
     - +267.6 / +617.3 ps
     - +30.6 / +5.2 ps
   * - capture SS / FF
     - -953.0 / -45.1 ps
     - +40.8 / +259.4 ps
     - +30.6 / +5.2 ps
   * - mbist SS / FF
     - +40.8 / +258.7 ps
     - +40.8 / +258.7 ps
     - +30.6 / +5.2 ps

Every loaded net was annotated in all eight sessions, and the flat check passes. Setup at SS equals the slice's
own +40.8 ps in func, capture and mbist. The worst hold at FF, +5.2 ps, lies in the top's reorder buffer and
matches the top's own +5.1 ps. No slice register is among the 20 worst hold endpoints at FF, the last of
which has +11.0 ps, so hold inside the slice reads at most 1.2 ps worse flat than the slice's own +12.2 ps.
That is inside the 4 to 6 ps by which hold inside a block has been seen to read worse flat.

Bad inputs
----------

The script was run on two inputs kept in ``tests/cases/checks/flat``. With ``slice_bypass_free``, a copy of the
slice's capture SDC without the RAM-bypass case analysis, capture at SS fails again at -953.0 ps. With
``slice_unmatched``, whose SDC holds a port that the stand-in slice lacks, the session stops::

    flat_timing: func SS: the session stopped (exit 1): Error: flat_timing.tcl, 95 the slice SDC holds
    scan_test_mode, which matches no pin of u_slice0

The stand-in slice of the older bad input got the three test-control ports that the slice's SDC holds, and that
input still fails on its four unannotated drivers and its setup slack.

Not checked
-----------

The case analysis rests on the bypass bit changing in scan_mode only while a slice holds no sample, which the
assertions of run record "Exception assertions" check in simulation. The slice's timing view holds the bit at
its func value, so in capture the top's own sign-off times the slice as in func, and only this flat run times
the slice's capture paths across the boundary. The port budgets here count from the mean clock arrival over
the registers of both levels, where the top's own sign-off takes the top's registers alone. The typical corner
was not run.
