Andermatt-HGE design review
===========================

The plan was reviewed against the requirements by engineers who had no part in it. They
worked concrete cases through it and reported each fault with its failing case. Rows O1 to
O3 concern ordinary operation, L1 to L5 limits, errors and mode changes, and B1 to B5 the
budgets. Rows S1 to S5 come from a second reading of the plan. Rows P1 to P6 come from a
reading of the changed power plan, after the reorder macros' clocks were gated and the top's
grid was derived from the bump sites. Each fix is in the specification and the interface
page.

The last column names the testbench run (``hge_tb`` with its plusargs), the sign-off check
or the project script that covers the finding, and its result in the runs of the last
landing (see the README).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - O1
     - With the bank taken from hash bits h[2:0], and 433 and 1941 equal to 1 and 5
       modulo 8, a hashed cell at (0, 0, 0) used banks 0, 1, 1, 0, 5, 4, 4, 5 and needed two
       cycles. The two-level scheduler then reached 76% of LANES/32 with one dense level per
       slice and 82% with two.
     - serious
     - Every level takes its bank from the vertex parity ``{z[0], y[0], x[0]}`` and hashes
       the halved coordinates within the bank, so the eight corners of a cell hit eight
       banks. Table writes are the only conflicts left.
     - test=workload, throughput with table loads streaming, and hashed cells with even x and
       y at exactly LANES/32 (passes, 99.2% on the scene)
   * - O2
     - The latency table left out the SRAM address cycle. Grant register, address capture
       and access take three cycles, so the totals are 20 at LANES = 8 and 24 at LANES = 4.
     - minor
     - Table corrected. LANES stays at 8 unless the cell count forces it down.
     - test=workload prints the conflict-free latency, and the goal fails above 24 (passes, 20 cycles)
   * - O3
     - A dense level with s = 4 gives j up to 728, past the 256 entries of its slot, and t
       below 5 left the word field undefined.
     - minor
     - Dense only for s of 3 or less, t from 3 to 11 with j taken modulo 2^(t-3), and an
       AHB ERROR response for any other write.
     - test=config writes s = 0, 3, 4 and 15 with dense set and t = 0 to 12, and checks the
       response and the read-back (passes)
   * - L1
     - With trst_n synchronized on tck, a parked tck left the instruction register at its
       power-up value, which could decode as MBIST and overwrite every table.
     - serious
     - trst_n clears the TAP asynchronously through non-scan DFFASRHQNx1 flops. Its release
       is direct, as S3 settles.
     - test=tap asserts trst_n with tck stopped and expects IDCODE first, and the four-state
       reset simulation shows no unknown TAP output (both pass)
   * - L2
     - A DLLx1 lockup latch at a chain's end changes Q 500 ps after the edge, so scan_out
       could not meet a 400 ps output delay in func, capture or mbist, and a registered
       scan_en would arrive a cycle late.
     - serious
     - Scan ports are budgeted in shift only, at 40% of the 10 ns period. The 1 GHz modes
       relax them with a written reason. scan_en, scan_mode, scan_in and scan_out are not
       registered at the slice boundary.
     - signoff slack and exceptions in all four modes, and the scan shift simulation through
       every chain on the final netlists (slack passes at both levels, the shift passes through
       all 76 chains)
   * - L3
     - A configuration write during a core reset waited for an acknowledge that the reset
       held off, so HREADYOUT stayed low. A fabric reset during a drain could take a late
       acknowledge for the next write.
     - serious
     - A synchronized core-ready flag makes the fabric side answer ERROR while the core is
       in reset, and either reset clears a pending request.
     - test=resets holds each reset alone in each cycle of the handshake and checks that
       the next access completes correctly (passes)
   * - L4
     - Fail bits reset to 0, so a run cut short read as a pass, and a start with vectors
       waiting in the reorder buffer would overwrite them.
     - minor
     - Status holds running, done and the fail bits, and a pass needs done. A core reset
       aborts the run. A start waits until every sample in flight has left.
     - test=mbist reads the status before, during and after a run, and once with a core
       reset in mid-run (passes)
   * - L5
     - With one level per interpolator pass, LANES = 6 still needed two cycles a level and
       gave only 4/32.
     - minor
     - The interpolator takes the corner stream across level boundaries with two level
       accumulators.
     - test=workload on a bench-only build at each LANES from 4 to 8, outside the
       signed-off configuration (scripts/lanes_build.py, passes at every LANES)
   * - B1
     - The reset port replaced the synchronized reset at 1 GHz in capture, through about
       100 um of route and a reset tree, and could not be timed.
     - serious
     - In scan_mode the port feeds the synchronizer's last stage, so each domain's reset
       leaves a scan flop. The reset ports are synchronous inputs in shift and capture.
     - signoff slack and crossings in capture and shift (pass at both levels)
   * - B2
     - Two interleaved 50 um bump grids gave 35 bumps per rail where one 50 um array gives
       about 18. At about 2 W/mm² the top's drop was then estimated at 3.2%.
     - serious
     - One 50 um array with the rails in a checkerboard, the mesh sized for it and densest
       over the macros, and the budget split as 0.3% in a slice and 2.1% in the top.
     - signoff ir at both levels with the bumps as sources, and the project script that adds
       the two drops (open: 0.42% in the slice and 6.3% in the top)
   * - B3
     - Four banks filled 168 um of the 178 um pin edge, 16.72 um deep, so no port register,
       lockup latch or hold buffer fitted within 20 um of the pins.
     - serious
     - The pin-side bank column stands at least 20 um in from the edge, and the strip holds
       the port registers, front end, lockup latches and hold buffers.
     - floorplan check in CI, which measures the strip and each port register's distance
       from its pin (passes)
   * - B4
     - scan_out failed its budget at 1 GHz, the fault of L2 seen from the budget side.
     - minor
     - As L2.
     - As L2.
   * - B5
     - "54% in the spine" contradicted the spine width. The spine holds about a fifth of
       its area at 56 um, and 54% would need it narrower than the keep-out.
     - minor
     - The spine's width follows from the keep-out and what stands beside it, and its own
       utilization is reported.
     - floorplan script, which reports slice and spine utilization on each placed run
       (slice 54%, spine 22.6%)
   * - S1
     - A table load at one beat a cycle keeps two banks of one slice busy ahead of all
       reads. Encoding falls to about 3% of peak, and a LEVEL_CFG write waits for its drain
       for as long as the load lasts.
     - serious
     - While any sample is in flight the router accepts at most one beat in 16 cycles,
       which costs at most 1/16 of peak. With no sample in flight it takes a beat a cycle.
     - test=workload with a beat offered every cycle during the scene, and test=config with
       a LEVEL_CFG write during a table load (pass)
   * - S2
     - An AHB access during a fabric reset, or in the cycles before the synchronized reset
       was released, was accepted and silently lost.
     - serious
     - Self-clearing logic outside the synchronized reset answers ERROR for every access
       whose address phase falls while that reset is asserted. The slave never reports OKAY
       for a transfer that it did not perform.
     - test=resets, with accesses during the fabric reset and in the first cycle after it
       ends (passes)
   * - S3
     - With a release synchronizer on tck, the TAP left Test-Logic-Reset two tck edges
       after the other TAPs of a daisy chain, so a chain scan with tms low right after the
       release shifted the wrong bits.
     - serious
     - trst_n clears the TAP directly, with no release synchronizer, so the TAP steps with
       the chain from the first tck edge after trst_n rises.
     - test=tap, which releases trst_n just before a tck edge with tms low and scans IR and
       IDCODE through the block and a second TAP model in series (passes)
   * - S4
     - Loading the MBIST instruction again, for example to read the status, restarted a
       run, which cleared the results and overwrote the tables again.
     - serious
     - A run starts only at Update-DR with bit 0 of the shifted value set. Capture-DR has
       no side effect. A start clears done and all fail bits.
     - test=mbist, which loads the instruction and captures the status during and after a
       run and checks that no run restarts (passes)
   * - S5
     - After a short core reset the core could leave reset before the fabric side's cleared
       request had crossed back, take the stale request and perform a write that had been
       answered ERROR.
     - serious
     - core_rst_n and fabric_rst_n have a minimum length of 20 ns, 8 fabric_clk and
       20 core_clk periods, which covers the clearing of the handshake through both
       synchronizers.
     - test=resets at exactly 20 ns, each alone and both together, from a random start
       state and in each cycle of the handshake (passes on the RTL and, from random start
       states, in gate simulation)
   * - P1
     - The clock-gate wrapper is an ICGx1. Driving a 25 fF macro clock pin directly, it gives
       357 to 427 ps of output slew at SS against the macro's 227 ps limit, and 184 to 216 ps
       of delay between the register tree and the macro.
     - serious
     - None in the RTL. The tree builder hangs each gated macro clock on its own BUFx12f after
       the gate, so the ICGx1 drives one buffer input, and the gate and buffer are part of the
       register tree that hold repair sees.
     - signoff clocks and electrical on the routed top (clock-pin slew and every slew limit in
       all modes at SS and FF), signoff slack for hold into the 624 macro inputs
   * - P2
     - The 3 x 7 V6 arrays under a 0.544 um M7 strap stop 22 nm short of each long edge, which
       the kit's deck rule V6.M7.AUX.2 flags for every cut. The stock grid ends on M6 and never
       shows it.
     - serious
     - None in the layout. The sign-off DRC judges a block by the classes of error that a stock
       block has, and its run is the test. The plan states the via arrays as built.
     - signoff drc on the routed top
   * - P3
     - The pad-spreading term assumes current enters over the whole 16 um pad. With one
       source point per bump, a resistor model gives 14.9 mV on VDD at the south pins of
       u_slice0 and u_slice1, over the 14.7 mV share.
     - serious
     - ``flow/hge_top/bumps.py`` writes five source points on each strap of the bump's own
       net under its 16 um pad, 10 or 15 a bump, and the plan says so.
     - signoff ir on the routed top with those sources, and ``scripts/add_ir_drop.py``
   * - P4
     - The VDD M8 straps nearest the south and north edges are 3.59 um inside the die, so a
       slice pin there sends its 1.4 mA one way along M7, 3.0 to 4.5 mV against the plan's
       1.5 mV.
     - minor
     - The plan bounds the M7 term by the edge case. The total stays inside the share.
     - signoff ir on the routed top, whose worst point is read from the voltage map
   * - P5
     - The deck's V7.M8.AUX.2 checks V7 against the vertical edges of M8, which runs
       horizontally on this grid, so every V7 cut is flagged whatever the layout.
     - minor
     - None. It is a class of error that any grid with M8 and M9 straps shows, so the
       sign-off DRC run is the judge.
     - signoff drc on the routed top
   * - P6
     - The plan gave the slice's power density as 2.97 uW per um2 (it is 2.08 uW per um2 and
       2.97 uA per um2), counted the reorder macros at 12 mW where their floor with the added
       0.2 mW is 13.4 mW, and gave a 64x64 macro 19 rails of each net (18 VDD and 19 VSS).
     - minor
     - Figures corrected in the plan.
     - reading of the plan, and signoff power on the routed top for the macro figures
