Andermatt-HGE design review
===========================

The plan was reviewed against the requirements by engineers who had no part in it. They
worked concrete cases through it and reported each fault with its failing case. Rows O1 to
O3 concern ordinary operation, L1 to L5 limits, errors and mode changes, and B1 to B5 the
budgets. Rows S1 to S5 come from a second reading of the plan. Rows P1 to P6 come from a
reading of the changed power plan, after the reorder macros' clocks were gated and the top's
grid was derived from the bump sites. Each fix is in the specification and the interface
page. Rows E1 to E12 come from a reading of the floorplan and spare-cell sections and of
both levels' placement with spares, on the layouts of the first spare placement that met
every spare check. Their fixes are in the spare-cell scripts, the checks and the
specification's section on spare cells. Rows R1 onward come from a reading of the interface
changes, the RTL patch and the gate patch of revision 2. Rows G1 to G5 come from a reading of
the plan of release 2.0, the speed grade at 1.1 GHz, before the work on it began. Their fixes
are in the specification, the interface page, the test description and the integration
notes. Their last column gives the result of the release 2.0 build at commit 8419b39.
Rows I1 to I5 come from a reading of the plan of release 2.1, the power recovery of the
1.1 GHz grade, against the requirements and the kit's views before the work on it began.
Rows I6 and I7 come from an independent reading of its RTL change, which also ran the old
and new versions of every changed module side by side on random inputs and resets (no
mismatch at any port in 200,000 to 500,000 cycles per module). Their last column gives the
result of the release 2.1 build. Rows T1 to T4 come from a reading of the plan's large-table
part against the requirements, the kit's views of both macros and the base part's documents,
before the work on it began. Their fixes are in the specification's sections "Large-table
part" and "Verification" and in the interface page. Their last column gives the result of the
large part's first full pass (``make signoff`` of the large part, started at 26d8d9c).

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
   * - E1
     - ``DFFHQNx1`` has only QN. The plan's register with a load enable (AO22 as the mux,
       the INVx2 on its select, and the flop) can only feed QN back, so D is QN while en is
       low and the register inverts itself on every clock instead of holding.
     - minor
     - The mix suffices, and the specification now gives the netlist. NOR2(en, QN) is the
       hold term (en low and q high) and goes to both B inputs of the AO22, with en and d on
       A1 and A2, and the INVx2 turns QN into q. The compare is two XOR2 into the AOI21 with A2
       on the TIEHI, which is NOR(x0, x1).
     - ``scripts/check_spare_netlists.py`` (own check ``spare-netlists``) simulates both
       netlists on the cells' Liberty functions: 16 of 16 compares and 1,999 of 1,999
       register cycles right, and it fails on the netlist with the inverter on the select
   * - E2
     - The spare flop has no scan input. A register that a metal-only change builds from it
       is on no chain, against full scan, unless a second cluster's AO22 and INVx2 form a scan
       mux in front of it. ``scripts/check_floorplan.py`` leaves every ``spare_cNN_dff`` name
       out of its count of flops without scan, so a used spare flop would pass unscanned.
     - serious
     - The mix is kept, because the specification prescribes a flip-flop without scan. The
       specification now says that a register built from it is on no chain and that the
       sign-off of such a change must count it as a flop without scan. The floorplan check
       exempts a spare flop only while its D and CLK are on its tie net.
     - ``scripts/check_floorplan.py`` (CI), which failed on a placed slice with one spare
       clock pin freed
   * - E3
     - Each cluster ties its 22 inputs, the flop's CLK and D among them, to one net
       (``spare_cNN_tie0``) from its TIELO and leaves the TIEHI output open. A change that
       uses a gate must free its inputs without touching the base layers.
     - none
     - None. No input is tied inside a cell or by abutment, and the tie nets are routed on M2
       and M3 alone (85.8 and 46.5 um for the slice's 23 clusters, 142.3, 66.4 and 1.3 um of
       M4 for the top's 40), so a change cuts one branch in metal and via layers. The TIEHI
       stays free for a constant 1.
     - ``scripts/check_spares.py`` holds every input on its tie net and every output open
       (passes on the placed and final DEFs of both levels)
   * - E4
     - In the slice, 7 of the 23 clusters stand in the port-register fence (x = 1.03 to
       11.03 um) and ``spare_c17``, ``c18`` and ``c19`` against the halo of the pin-side
       bank column. ``spare_c05`` (x = 8.86 to 11.23 um, y = 71.0 to 73.4 um) lies amid the
       86 sample and table-load pins between y = 67.1 and 78.0 um, and ``spare_c21``
       (x = 38.88 to 40.93 um, y = 94.0 to 96.9 um) at the pin face of ``g_bank[4]``, where
       the bank's pins and the routes that cross the column above M4 enter the channel.
     - none
     - None. A cluster adds about 5.7 um of M2 and M3. After routing, the 5 um window around
       ``spare_c21`` uses 50% of its M3 and 59% of its M5 tracks (the channel's busiest
       window 53% and 64%), the one around ``spare_c05`` 19% of M2 and 25% of M4, and the
       fence is 11% full. The ends of the bank columns lie inside the 2 um macro halo, so no
       spare stands in the channel's mouths.
     - detailed route of the slice (0 router markers on the current layout), and
       ``scripts/check_spares.py`` for the halo
   * - E5
     - In the top, ``spare_c21``, ``c24`` and ``c39`` stand in the west channel (y = 173.07 to
       182.78 um) at x = 17.3, 55.2 and 57.2 um. ``spare_c18``, ``c28`` and ``c33`` stand at
       x = 89.64 um and ``spare_c35`` at 147.64 um, 2.16 um from the slices' pin edges, and
       only ``spare_c28`` (y = 59.1 to 61.0 um) faces slice pins (the sample and table-load
       pins of ``u_slice0``). ``spare_c25``, ``c38`` and ``c23`` stand in the pin band of the
       west reorder column (x = 100.0 to 103.6 um), and ``spare_c22`` and ``c19`` in that of
       the east column.
     - none
     - None. 36 M4 and 18 M6 wires cross the west channel at x = 56 um, against 202 and 151
       tracks. The busiest 5 um window around a top cluster (``spare_c18``) uses 44% of its M5
       tracks, and around the pin-band clusters at most 35% of M3 and 42% of M5
       (``spare_c23``). The bands beside the keep-out (y = 224.3 to 274.3 um) hold no spare.
     - detailed route of the top (0 router markers on the current layout)
   * - E6
     - The slice's M5 straps (VDD and VSS every 5.4 um, the first pair at x = 1.326 and
       1.518 um) carry M2 to M4 via stacks on every row, and ``spare_c08``, ``c10``, ``c11``
       and ``c15`` at the pin edge stand across the first pair.
     - none
     - None. A spare cell lies under a via stack no more often than a logic cell (30% of the
       spare cells against 32% of the logic cells in the slice, 12% against 17% in the top),
       its pins are on M1 between the stacks, and the top's 0.312 um M5 straps lie over the
       reorder macros, where no spare can stand.
     - detailed route of both levels, and signoff drc
   * - E7
     - ``scan_lockup_12_0`` of the slice moves from (1.404, 87.480) in the placed DEF to
       (10.206, 96.120) in the final one, 12.3 um, and ``scan_lockup_0_0`` moves 6.0 um.
       ``flow/common/spares.mk`` assumes at most 6 um. The moved latch stands 5.78 um in x
       from ``spare_c17_oai210`` (16.794, 90.720), so only 0.78 um is left of the 10 um kept
       at placement over the 5 um that the plan states.
     - minor
     - The placement now keeps 15 um from the latches (5 um and a margin of 10 um for the move
       seen), and the comment gives the move.
     - own check ``spare-cells`` (``scripts/check_spares.py`` on the final DEFs). The CI run on
       the placed DEF cannot see the move.
   * - E8
     - The plan and the integration notes say that no spare stands within 5 um of the
       keep-out, and ``spares_plan.py`` keeps 10 um from it, but ``scripts/check_spares.py``
       applies its distance to the lockup latches alone and checks only overlap with the
       blockage. A spare 1 um from the keep-out would pass.
     - minor
     - ``scripts/check_spares.py`` now keeps 5 um from hard placement and M1 to M4 routing
       blockages too. The layout read was clear, its nearest spare being ``spare_c15_dff0``
       at (135.702, 223.830), 10.19 um from the keep-out's corner.
     - own check ``spare-cells`` and the CI check of the placed top
   * - E9
     - The slice carries 23 clusters (276 cells, 1.67% of its 16,508 final logic cells), set by
       the share. The top carries 40 (480 cells, 2.90% of 16,528), set by the reach, yet 32 of
       them keep every final logic cell within 20 um of a spare. Five pairs stand 2.0 to 5.7 um
       apart (``spare_c24`` and ``c39`` in the west channel, ``c08`` and ``c31``, ``c09`` and
       ``c36``, ``c25`` and ``c38``, ``c06`` and ``c29``), because the cover loop adds a
       cluster beside an earlier one for targets at the rim of its 19 um radius.
     - minor
     - None in release 1.1. From release 2.0 the plan covers the logic cells and the free sites
       within 12 um of them greedily, drops every cluster that the others make redundant,
       merges pairs and slides clusters to drop more, and stands a cluster's cells side by
       side in one row where a run is free, so that the cover it counts is the one it places.
       On release 1.2's placement the top needs 26 clusters instead of 38.
     - ``scripts/check_spares.py`` on both placed levels in CI, which fails on a cluster that
       the others make redundant (bad input ``tests/cases/checks/spares_redundant_cluster.def``),
       and on both final layouts in the own checks
   * - E10
     - The clusters that the slice adds to reach the share go to the logic cells farthest from
       a spare, at the edges. ``spare_c11`` (2.0, 6.0) is the nearest cluster of no logic cell,
       ``spare_c14`` (50.0, 8.0) of 4 and ``spare_c09`` (52.0, 160.0) of 28, while 4,108 logic
       cells lie within 20 um of ``spare_c00`` (54.0, 105.9). In the top, ``spare_c24`` and
       ``c39`` are the nearest of 6 logic cells together. 985 logic cells of the slice and
       2,390 of the top have exactly one cluster, and so one spare flop, within 20 um.
     - minor
     - The clusters that bring the count to the share now go to the free sites with the most
       logic cells and the fewest spares within 20 um.
     - the spare placement's log in the release build (clusters and distances in the run
       record "Spare cells" of the slice)
   * - E11
     - ``scripts/check_spares.py`` measures from a logic cell's centre to the nearest spare of
       any kind, 18.1 um in the final slice and 18.6 um in the final top. To the farthest cell
       of the nearest cluster, 6 top cells are over 20 um (``rebuffer4469`` at 89.8, 169.2 um
       is 20.5 um away), and the nearest NOR2 is 20.1 um from one cell. As a route along
       x and y, the nearest whole cluster is up to 26.7 um away in the slice (``hold3505`` at
       67.4, 170.5 um) and 27.7 um in the top (``rebuffer4460`` at 146.6, 239.9 um).
     - minor
     - The specification now states the measure, between cell centres from a logic cell to
       the nearest spare cell of any kind, because a change takes its gates from any nearby
       cluster. A measure to a whole cluster is not used.
     - ``scripts/check_spares.py`` with that measure
   * - E12
     - A spare that the legalization after the clock tree, the repairs or the hold step after
       routing moved would leave its cluster and its reach.
     - none
     - None. All 756 spare cells are FIXED in both final DEFs and stand where the placed DEFs
       have them, after the tree, both repairs and the hold step after routing, which adds 465
       cells to the slice and 81 to the top. The placement step also marks them dont_touch,
       and every cluster holds the mix.
     - ``scripts/check_spares.py`` fails on a spare that is not FIXED or FIRM and on a cluster
       off the mix (passes on the placed and final DEFs of both levels)
   * - R1
     - A byte read of MBIST_STATUS at 0x012 and a halfword read of LEVEL_CFG[5] at 0x116 take
       the request and acknowledge handshake of a word read, because the slave decodes
       ``ahb_haddr[11:2]`` alone and keeps no size past the address phase. Each waits 4
       fabric cycles on its own, as a word read of 0x010 does, and 6 or 7 right behind
       another core access, whose acknowledge has still to fall. Both return the whole
       register (0x000B0005 for LEVEL_CFG[5] at reset). A narrow read of LEVEL_CFG drains no
       samples, because only a write does.
     - none
     - None.
     - ``test=narrow +seed=11`` reads each register in all six forms at reset values and
       after writes (passes on the RTL and on the final netlist of revision 2). The bench
       judges response and data but not the count of wait states, which the interface does
       not give.
   * - R2
     - During a core reset a byte read of 0x011 or a halfword read of 0x102 gets the
       two-cycle ERROR, and a byte read of STATUS returns 0 with no wait state. After
       core_rst_n rises, a byte read of LEVEL_CFG[4] whose address phase meets the edge at
       which the synchronized core_ready rises still gets ERROR, and the byte read of STATUS
       one cycle earlier returns 0. Both come from the same synchronizer flop, so no core
       access is refused once STATUS has read 1.
     - none
     - None.
     - ``test=narrow +seed=11``, narrow reads of every register while core_ready is low and
       byte reads of STATUS after the reset until it reads 1 (passes, 1 after 3 reads)
   * - R3
     - With fabric_rst_n released just after an edge, a narrow read whose address phase is on
       the first or second fabric_clk edge after the release gets ERROR, because the
       synchronized reset is still asserted, and one on the third edge or later is served
       (``EEOOOOOOO`` for delays 0 to 8). A release that meets an edge can add one edge. The
       interface gives no such figure, and the bench accepts ERROR for 8 cycles, which would
       pass a slave that refused all accesses for 7 cycles after the reset.
     - minor
     - The Resets section now states that address phases at the first two fabric_clk edges
       after fabric_rst_n rises are answered ERROR, and one at the third edge can be. The
       opened bench numbers each address phase by fabric_clk edges from the release and
       requires service from the fourth edge on, with one edge more for a release within
       50 ps of an edge.
     - ``test=narrow +seed=11`` and the reset runs at all four levels with the opened bench
       (``EEOOOOOOO``), in the bench runs of the large-table part's first pass
   * - R4
     - When fabric_rst_n falls in the first data-phase cycle of a halfword read of 0x112, the
       read gets ERROR after 3 wait states, and so does the byte read of ID behind it.
       Falling two cycles in, the read ends OKAY with 0x000B0004 before the synchronized
       reset rises, and the next address phase, which falls in the reset, gets ERROR. A core
       reset of 20 ns that begins with a byte read of 0x013 gives ERROR after 5 wait states.
       One that begins a fabric cycle later finds the acknowledge already crossing, and the
       read ends OKAY with the value taken before the reset, which ``core_rdata`` holds
       through it.
     - none
     - None. After its address phase a narrow read takes the same states as a word read.
     - not covered by a run for narrow reads. ``test=resets +seed=9`` and ``+seed=12`` cut
       word reads and LEVEL_CFG writes with each reset in every fabric cycle (pass)
   * - R5
     - A byte read of 0x012 that waits on the bus while another slave holds ``ahb_hready``
       low for 3 cycles is taken at the first edge with ``ahb_hready`` high, and its request
       starts only then. Through the other slave's data phase the slave keeps
       ``ahb_hreadyout`` high and ``ahb_hresp`` low. Because a read of ID or STATUS loads
       ``ahb_hrdata`` only at an edge with ``ahb_hready`` high, wait states of another slave
       before or after it change nothing.
     - none
     - None.
     - ``test=narrow +seed=11``, with ``ahb_hready`` held low for 1 to 4 cycles before
       narrow reads and transfers to other slaves with 0 to 3 wait states between them
       (passes)
   * - R6
     - A LEVEL_CFG write with 9 to 11 samples in flight holds the bus until the slices
       drain, and a narrow read of the same register waiting behind it is taken at the OKAY
       and returns the new value, after the write's acknowledge has fallen. A fabric reset
       that cuts a LEVEL_CFG write can leave it in effect (0x00080001 read back after the
       ERROR), and the halfword read behind it gets ERROR, as the Resets section allows. Back
       to back, a byte read of ID right after a core read is taken at the edge that ends the
       core read, and its load of ``ahb_hrdata`` at that edge leaves the word that the master
       samples there.
     - none
     - None.
     - ``test=narrow +seed=11``, six LEVEL_CFG writes against samples in flight with narrow
       and word reads behind them (responses ``OOOOOO``), and a random mix of 40 transfers in
       three rounds of traffic (passes). A fabric reset in a LEVEL_CFG write with a narrow
       read behind it is not covered by a run.
   * - R7
     - A halfword read at offset 1 or 3, a word read at offsets 1 to 3, ``ahb_hsize`` 3 to 7,
       and byte or halfword writes at each offset, also to LEVEL_CFG with a legal value, get
       the two-cycle ERROR and change nothing. So do byte reads of unmapped words (0x008 to
       0x00F, 0x01C, 0x0FF, 0x140). In the gates the narrow term is NOR(hsize[2], hsize[1])
       and NOT(hsize[0]·haddr[0] + hwrite), which clears the size error for reads alone.
     - none
     - None.
     - ``test=narrow +seed=11``, all sizes and offsets of writes and misaligned reads with
       read-back, and ``test=config +seed=6`` (pass)
   * - R8
     - ID 0x48470002 carries revision 2 in [15:0], and IDCODE 0x24847001 carries version 2 in
       [31:28], part 0x4847 and bit 0 set. Only ID bits 0 and 1 and IDCODE bits 28 and 29
       change, and STATUS bit 0 is still core_ready. The TAP takes ``IDCODE_VALUE`` from
       ``hge_pkg``, and its source is unchanged.
     - none
     - None.
     - ``test=narrow +seed=11`` reads both after trst_n and ID in all six forms,
       ``test=tap +seed=7`` and ``test=config +seed=6`` (pass on the RTL and on the final
       netlist). The narrow run on the 1.1 netlist fails with 644 errors, the first
       ``IDCODE read 14847001 after trst_n``.
   * - R9
     - The interface says that the master takes its own byte lanes, but not which byte of a
       register is on which lane. On a little-endian bus a byte read at 0x000 takes
       ``ahb_hrdata[7:0]``, 0x02. On a word-invariant big-endian bus it takes [31:24], 0x48,
       so software that reads the revision byte gets part of the block identifier.
     - minor
     - The section on narrow reads now states that the slave is little-endian. The byte at
       offset k is bits [8k+7:8k] of the register, on lanes [8k+7:8k], and the halfword at
       offset 2 is bits [31:16].
     - ``test=narrow +seed=11`` with the opened bench, which checks each byte and halfword
       read on its own lanes and then the whole word, and rebuilds ID from its bytes and
       halfwords, at all four levels
   * - R10
     - Four byte reads of MBIST_FAIL0 are four transfers, and bytes read while a run ends can
       come from before and after its end. MBIST_STATUS and STATUS are the only registers
       that change without a write, and each holds its fields in byte 0, which no narrow
       read can split. As with word reads, you read done as 1 before the fail bits.
     - none
     - None.
     - ``test=narrow +seed=11`` polls MBIST_STATUS with narrow reads during a run in RAM
       bypass and reads all fail bytes after it (passes, 39 of 40 polls while running)
   * - R11
     - The gate patch drops three terms. The hit_id term leaves ``_12946_``, whose output
       reaches ``ahb_hrdata[0]`` only through ``_12989_`` under the local-read decode
       ``_06132_`` (``ahb_haddr[11:3]`` = 0 and a read), where hit_id equals NOT haddr[2].
       On ``_12998_`` the term of REQUEST and acknowledge moves from A3 into the new AO22
       beside ``core_rdata[1]``, and a local read of ID then loads 1 and a core read
       ``core_rdata[1]``. ``_09950_`` (Capture-DR with IDCODE) leaves ``_16785_``, where in
       the 1.1 netlist it only set bit 28 in that state. All input rows of the ten points
       that the patch reaches were enumerated on the final netlist: 2^32 rows for each of the
       state, ready, error and request flops in the six state codes, all rows of
       ``ahb_hrdata[1:0]`` in all eight codes, and the 4,096 rows of ``dr_shift[28]`` and
       ``[29]``. No row differs from the revision 2 RTL, and the 1.1 netlist meets revision
       1 in the same enumeration.
     - none
     - None.
     - the twelve runs of the revision 2 list on its final netlist in the four-state
       simulator (pass), which sign-off's gatesim repeats, and ``hge_top_eco-cones``
   * - R12
     - ``hge_top_eco-cones`` holds the patched netlist to the resynthesized one on 1,048,576
       random rows a point, while six of the ten points have cones of 32 inputs
       (4.3·10^9 rows). Before the patch, ``state[0]`` and ``request`` differed in only 12
       of those rows, so a wrong term confined to part of the narrow reads, such as halfword
       reads at offset 2 of one register, would most likely pass. An equivalence run of the
       patched netlist against the RTL ended INCONCLUSIVE (no relation between the registers
       was found).
     - minor
     - None in the flow. The cone check stays a quick random check before the layout. The
       proof is sign-off's equiv check, which proves the routed revision-2 netlist equal to
       the resynthesized one register by register, and its rtl check against the revision-2
       RTL. The INCONCLUSIVE run was a stand-alone run with the scan latches and spare flops
       unpaired. Enumerating every cone of at most 32 inputs is left open.
     - sign-off's equiv and rtl checks on ``signoff/hge_top_eco.toml``
   * - G1
     - A closure target taken from the slice's headline slack of release 1.2 (+34.1 ps) asks
       its worst paths to gain 91 - 34.1 = 57 ps. The bank reads through the return crossbar
       into ``return_path.corner_xy_step`` were worst at +22.7 to +28.7 ps at 1.0 GHz (run
       record "M5 straps over the logic channel"), so at 0.909 ns they stand at -68 to
       -62 ps, and a gain of 57 ps leaves them about 11 ps short. The 240 ps derated access
       does not shrink, so what follows it must fit in about 630 ps instead of 707 ps.
     - serious
     - Each path group takes its own target, 91 ps less its own worst slack over every mode
       and both corners, plus margin, which is at least 75 ps for the bank reads. The groups
       are closed in the order of means that the specification's section "Closure at
       1.1 GHz" gives.
     - the path-group reports at each stage and ``make hge_slice-groups`` on release 1.2's
       layout (run record "Speed grade at 1.1 GHz" of the slice): the first means met every
       group, the bank reads gaining 81.6 ps; sign-off slack passes at both levels, slice
       +28.9 ps and top +82.7 ps
   * - G2
     - The testbench is held as revision 2's and takes its core_clk period from the run
       (``+period_ns``, 1 ns by default), but the project's own simulations set their own
       clocks. ``scripts/fourstate_reset.py`` and ``scripts/mbist_netlist_sim.py`` drive
       core_clk at 1.0 ns, ``scripts/mbist_fault_runs.py`` passes ``+period_ns=1``, and the
       exception checker's windows count 1.0 ns periods. Left so, MBIST on the final netlists,
       the fault runs and the exception cases would be shown at 1.0 GHz, and a power window
       taken at 1.0 ns would leave the macro power and IR drop about a tenth low.
     - minor
     - The scan shift, four-state reset, MBIST on the final netlists clean and with planted
       faults, and the exception cases run at 0.909 ns from one setting. Each macro's power
       figure is checked against the floors at 1.1 GHz (2.75 mW and 1.65 mW).
     - the result files of the own checks, which name core_clk at 0.909 ns, and
       ``scripts/check_macro_power.py``, which found every macro at or above its floor at
       0.909 ns; the bench, opened for the large-table part, now runs core_clk at exactly
       0.909 ns (0.455 ns low, 0.454 ns high)
   * - G3
     - The plan called release 2.0 the same as release 1.2 cycle for cycle at every port. A
       fabric_clk cycle of 2.5 ns is 2.75 core_clk cycles instead of 2.5, so a request that
       reaches the core's synchronizer at 10.3 ns is taken at core_clk edge 12 at 1.0 GHz and
       at edge 13 at 1.1 GHz, and a drain of 24 core_clk cycles ends after 9 fabric_clk edges
       instead of 10.
     - minor
     - The equivalence is stated within core_clk only. The interface's section "Clock ratio at
       the crossings" lists the AHB and TAP counts, and the sample from which a LEVEL_CFG
       write applies, as depending on the clock ratio.
     - the bench runs at core_clk 0.910 ns, whose reference takes the boundary of a LEVEL_CFG
       write from the sample that the design accepts, not from a cycle count: every run passes
       at both levels
   * - G4
     - The plan bounded the useful skew of a bank clock by the slack of the address path
       alone. The same clock captures the table load's write data and enables, and in mbist
       the address, data and enables of the slice's one BIST engine, which fans out to all
       eight macros, so an early clock takes its skew from all of these.
     - minor
     - The skew that a bank clock may take is bounded by the worst setup slack over every
       input pin of that macro in func, capture and mbist at SS and FF. It is counted only
       after the grant-to-select path is closed by duplication and placement.
     - signoff slack in every mode, which passes with no skew on the bank clocks; no skew was
       needed. ``make hge_slice-macro-inputs`` on the release 2.0 layouts gives the bound:
       the worst input of any bank is +269.2 ps at SS and +562.2 ps at FF in func, capture
       and mbist, from the BIST engine's address select into bank 7 (run record "Macro input
       slack at 1.1 GHz")
   * - G5
     - The chains of release 2.0 are placed and ordered anew, so a pattern set of release 1.2
       fails on every chain of a 2.0 part, while IDCODE and the ID register read the same on
       both.
     - minor
     - The specification and the test description state that the chains are new and that
       release 1.2's patterns do not serve 2.0, and the hand-off carries a new chain file.
       Parts are told apart by the SoC's own identification. The block keeps revision 2's
       identifiers, which the held testbench checks.
     - the chain file of the 2.0 hand-off, and the scan shift simulation through all 76
       chains of the 2.0 netlists, which passes in 630 cycles
   * - I1
     - A gate enabled by a group's write enable alone stops its synchronous reset. After an
       MBIST run that ends with bank 3 of slice 1 failing, a core reset alone at its minimum
       length would leave done and fail bit 11 set, so AHB and the TAP would still report a
       finished run. A fabric reset in mid-transfer would leave a gated pending request set,
       and gated configuration registers would stay unknown through reset from power-up.
     - serious
     - Each gate's enable includes its group's synchronous reset, and the other domain's
       reset where that reset also clears the group. No group gated in release 2.1 is
       cleared by another domain's reset, and the AHB slave's registers stay ungated.
     - the held bench's reset runs (test=resets, seeds 9 and 12), the four-state reset
       simulation on the final netlists, and the MBIST reset case on the final netlists, which
       ends a run with 11 fail bits set, takes a core reset alone of 20 ns and reads the status
       cleared through AHB and the TAP; its bad input, the status registers' clock stopped from
       the reset on, fails it (every bench run passes, and the four-state reset simulation
       and the MBIST reset case pass on the final netlists)
   * - I2
     - With the TAP gated and scan_en as the test enable, every tck edge during shift would
       load a gated data register from tdi and then its update register, so SCAN_CFG's RAM
       bypass bit and the instruction would take what tdi carries, and the next capture
       would read the banks instead of the bypass. The saving is a few microwatts.
     - serious
     - The TAP stays ungated.
     - the scan shift simulation of the top with tck running through the whole shift, which
       loads SCAN_CFG before and reads the instruction and SCAN_CFG back after; its bad input,
       the TAP's registers loaded from tdi in shift, fails it (passes on the final netlists,
       630 cycles)
   * - I3
     - The idle budget left out what no step reduces. The 40 macros leak 5.16 mW whatever is
       done, and standard-cell leakage at TT is under 0.15 mW, so a threshold swap recovers
       almost nothing. About 14.7 mW remains for all standard-cell power at idle, while the
       pipeline registers' clock pins and the trees still toggle.
     - serious
     - Release 2.0's idle power is measured first and the budget written part by part, with
       the macro leakage fixed. Register groups that hold or load only with valid data are
       gated, and no threshold swap is made.
     - the idle power check: release 2.0 reads 110.92 mW and fails, release 2.1 reads
       11.68 mW and passes; the before and after figures of each means by part are in the run
       records "Idle power of release 2.0", "Table bank clock gates" and "Register group
       gates"
   * - I4
     - The first peak bound allowed 20 uW over release 2.0 in a slice, but eight gates cost
       about 22 uW, and an ICGx1 into the macro's 25 fF clock pin gives about 346 ps of slew
       at SS against the pin's limit of 227 ps.
     - minor
     - The bound is 0.5% over release 2.0 (34.85 mW slice, 158.9 mW top). Each gate drives
       a buffer of the tree at the macro's clock pin.
     - sign-off's power goals and electrical check at both levels (34.31 mW for the slice and
       155.68 mW for the top with its slices; no slew over a limit)
   * - I5
     - The bank reads launch from the macro's clock pin and closed at +38.3 ps at SS in release
       2.0. An ICGx1 takes 38 to 56 ps from clock to gated clock at SS, so a tree that left
       that delay on the branch would fail a floor of +20 ps.
     - minor
     - Each gated macro keeps its release 2.0 arrival against the registers as its target.
       The tree balances the gate's delay above it, and a macro that still comes more than
       10 ps late has its gate's clock input moved one level up the tree.
     - the clock-arrival table of both releases in the integration notes, the path-group
       report with the bank reads, and sign-off slack (bank reads +54.2 ps at SS in func and
       mbist, every macro at most 5.5 ps later against the registers than in release 2.0)
   * - I6
     - The bank gate's wrapper instantiated an ICGx3, which the slice's synthesis and
       repair may not use, so the built slice had an ICGx1 driving a BUFx12f at each bank,
       and the comment stated a sizing that was not built.
     - minor
     - The wrapper is the common ICGx1 gate, and the specification says that the tree's
       buffer behind it drives the macro's clock pin.
     - the final netlist of the slice, and sign-off's electrical check of the slew at the
       macro clock pins (passes; 25.6 ps at SS on the flow's extraction of one build)
   * - I7
     - The slice's new gate instances were named with a ``u_`` prefix, unlike the slice's
       other gates.
     - minor
     - Renamed to ``data_gate``, ``fail_gate``, ``older_gate`` and ``younger_gate``.
     - none needed; no script looks the names up
   * - T1
     - The large part would inherit release 2.1's peak goals, at most 34.85 mW for a slice and
       158.9 mW for the top. The kit charges fakeram_256x128 the 256x64's 1.345 pJ a clock
       edge, so the eight banks of a slice read about 24.9 mW at full rate, and with about
       10 mW of logic the slice stands at 34.9 mW before any change. With the 5.5 mW floor
       in sign-off's power as well, the slice reads about 54 mW and the block about 234 mW.
       Every run of both large levels would fail its goals, and no design change could pass
       them.
     - serious
     - The base part's peak goals do not apply to the large part. Its own goals on
       ``power_mw`` are set at its RTL freeze, 2% above the first full pass's sign-off figures
       at each level. ``power.macro_mw`` raises each 256x128 macro to at least 5.5 mW and each
       64x64 macro to 1.65 mW at 1.1 GHz, and the same figure feeds sign-off's power and its
       IR analysis, so the power figure counts the floors. The idle figure takes macro power
       from Liberty alone.
     - sign-off's power goals at both large levels once they are in the limits, and
       ``scripts/check_macro_power.py`` with floors of 5.5 mW per 256x128 and 1.65 mW per
       64x64 on the power reports of both large levels: the goals passed at both levels
       (55.72 mW against 56.97 mW, 241.39 mW against 246.5 mW, at 5ff7ea4), and every
       256x128 bank counted 5.5 mW or more and every 64x64 macro 1.65 mW or more
   * - T2
     - Release 2.1 closed the bank reads at +54.2 ps at SS. The 8:1 lane select adds one
       multiplexer level, up to about 50 ps at SS, which leaves about +4 ps against the
       target of +20 ps. The farthest read-data pin is about 94 um from the band's centre,
       close to the base's 99 um, so the wires give nothing back, and the group moves by about
       10 ps between placements. Release 2.1's lever, holding each gated bank to its release
       2.0 arrival, has no earlier arrival to aim at.
     - serious
     - The large slice's access cycle gets its own budget from the first placement, and the
       means are taken in order: the lane and bank selects decoded to one-hot in the grant
       cycle and registered, so that the lane select and the return crossbar form one AND-OR
       tree, then SLVT cells on that tree within the 25% cap, then an earlier bank clock
       bounded by the worst slack over every input pin of that macro at SS and FF, with arrival
       targets from the first routed layout. Only after these, a register after the lane
       select for 21 cycles of latency, with the path report as its reason.
     - the path-group report of the large slice in every mode at SS and FF, with the bank
       reads at +20 ps or more, and the clock-arrival table of its banks: +61.1 ps at SS in
       func and mbist with the one-hot selects alone (5ff7ea4), so the later means were not
       taken; on the first pass's layout the banks' clocks arrived +3.2 to +11.0 ps after the
       registers' mean at SS
   * - T3
     - A south-row bank is flipped about the X axis so that its read-data end faces the band.
       Its signal pins lie at 0.012 + 0.048k um in the macro's frame, and the base floorplan
       puts bank origins at multiples of 0.048 um. Flipped in the 84.000 um height, a pin lands
       at the origin plus 83.988 - 0.048k um, 0.024 um off every M4 track, so all 1,068 signal
       pins of the south row lose access and detailed routing stops, as the base's first route
       did with 834 pins.
     - minor
     - A flipped bank's origin is placed at 0.024 + 0.048n um, and the floorplan check holds
       every macro pin of every orientation to its M4 track.
     - the floorplan check in CI, which must be seen to fail once on a bank placed at
       0.048n um, and the large slice's detailed route with no pin-access error: the check
       fails on the bad input in every CI run, and the large slice routed with no router
       marker
   * - T4
     - CI took 11 to 13 minutes for the base part alone, with the layout steps at one make
       job because the flow must not share make's job server. The large part's synthesis,
       global placement, equivalence and early checks would queue behind the base part's,
       and mutants and coverage of two more levels double the bench branch, for about
       25 minutes. Release 2.1's build was once stopped by the kernel for lack of memory
       beside two top sign-off runs, and the large top is about 1.6 times the base top.
     - minor
     - Each part's layout branch runs in CI as a process of its own outside make's job server,
       on half of the threads, for about 20 minutes and at most 30. ``make signoff`` builds
       all four levels, the parts one after the other, or side by side only where the memory
       measured on their own runs allows.
     - the CI time of a fresh clone with an empty HOME, and the time and peak memory of
       ``make signoff`` in its run record: CI passed from a fresh clone in 23 minutes on an idle
       machine (32 beside a sign-off run), and the large part's ``make signoff`` took 2 h 07 min
       with 17.3 GB in its largest process
