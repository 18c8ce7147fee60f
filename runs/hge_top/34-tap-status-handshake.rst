Base top with the TAP's status handshake
========================================

The TAP held the 40 MBIST fail bits while its synchronized done was high and loaded them only while it saw
done low. A run that started and ended with fewer than two tck edges between (tck stopped at 0 in
Run-Test/Idle, or slowed) never showed done low to the synchronizer, so every later capture paired the new
done with the previous run's fail bits. In cf4fdc7 the TAP takes the status by a poll and reply handshake
from a copy that ``hge_tap_status`` makes on core_clk, with running, done and the fail bits of one edge. The
testbench cases of 4b9a9e0 (tck stopped or slowed during a clean or a bypass run) fail on the RTL before the
mend and pass after it, and d52fe5b adds the checks that bring the mutant draw of the new RTL to 26 of 30.

The base slice is unchanged, so only the top was laid out again, with ``make THREADS=8 hge_top-gds``.
Synthesis gave 10,887 cells against 10,729 before, the core's copy and reply and the TAP's taken copy among
them. The flow's final report read +91.1 ps setup at SS.

Sign-off
--------

``make signoff PART=base SIGNOFF_ARGS=--record SIGNOFF_JOBS=7 THREADS=8`` ran at d52fe5b beside the same
command for the large part. The layout and the two sign-off runs took 58 min, and the own checks
another 36 min::

   SIGNOFF PASS hge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks-all: FAIL (lanes-build only, every build timed out at 30 min)
   make lanes-build, again beside CI: FAIL, every build timed out at 30 min

The crossing check judges the copy as a qualified crossing into the TAP's ``status_taken``, and the poll and
the reply as synchronized. Excerpts of both reports and the own checks' result lines are in
``signoff/reports/tap-status-handshake/``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - this run
   * - setup at SS / hold at FF, sign-off, ps
     - +61.6 / +14.5
     - +87.8 / +14.0
   * - flat timing across the hierarchy, setup SS / hold FF, ps
     - +40.3 / +11.9
     - +40.3 / +11.8
   * - power with the slices, TT, mW (limit 158.9)
     - 155.76
     - 155.90
   * - idle power, TT, mW (limit 20)
     - 11.63
     - 11.72
   * - static IR drop of the top, VDD / VSS, %
     - 0.926 / 0.947
     - 0.926 / 0.947
   * - top cells, cell area
     - 16,905, 2,559.2 um²
     - 16,983, 2,607.4 um²
   * - hold buffers, spares
     - 6.11% of cell area, 27 clusters at 1.95%
     - 5.45% of cell area, 28 clusters at 2.02%
   * - mutants caught, coverage lines / branches
     - 26 of 30, 19 of 20; 99.4% / 97.8%
     - 26 of 30, 18 of 20; 99.4% / 97.9%

The worst setup path is the port budget from ``feat_ready`` into the reorder buffer's ``feat_valid`` flop, at
+87.8 ps in capture, 26 ps better than in run 33, and the worst hold path runs between two tag registers of
the reorder buffer at +14.0 ps. The mutant draw changed with the new files. Its survivors at the top are 5, 7,
19 and 22, and 91 and 99 of the control draw, each listed with its reason in ``tb/README.rst``. Mutant 7 and
99 take the set away from the reply synchronizer, which only a real crossing after ``trst_n`` can show.

The own checks' bench builds at LANES 4 to 8 run five Verilator builds side by side. Beside the large part's
own checks and sign-off they did not finish within their 30-minute limit, and ``own-checks-all`` failed on
that alone. Every other own check passed: scan structure and shift, cells, four-state reset, flat timing in
eight sessions, the MBIST netlist simulation with its waits of ten tck cycles, the fault runs, the summed drop
(1.186% at peak), idle power, the spares and the exception cases. ``make lanes-build`` was run again with
only CI beside it, and timed out the same way, with each build still compiling the bench's largest generated
file after 30 minutes. The large part's builds passed in 15 minutes during its own checks. Why the base part's
builds are this slow was not found, so the check stays failed for the base part.

``make THREADS=8 handoff`` then built the hand-off views, and its pin check found the top's pins, outline and
supply shapes equal to the committed placement of release 1.2. An earlier ``make THREADS=4 handoff`` had laid
the top out again with four threads, because the thread count is one of the top's stage inputs. The layout of
that run passed the same sign-off checks but for the function group, and the final runs used eight threads
again, which gave the same report lines stage by stage as the first layout of this RTL.
