Bench and mutants of the top
============================

This run checked the bench, coverage and mutants of the top after the bench gained the run with the RAM
bypass in scan_mode, the concurrent status reads, the core reset in a table load, the TAP reset in an MBIST run
and the TAP scans through Pause-DR and Pause-IR (``signoff run signoff/hge_top.toml --only
bench,coverage,mutants -j 4``, folder ``build/signoff/verif_top``). It ended in ``SIGNOFF PARTIAL`` with the
three checks passing::

   PASS  bench        17 of 17 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 654 s
         note: survivors were not tried for differences that no output uses: the design is too large
         note: survivor 4 (all): rtl/slice/hge_slice_result.sv:50: 'result_valid && result_last' stuck at 1 as the condition of 'res_slot <= result_slot;'
         note: survivor 19 (all): rtl/top/hge_sample_input.sv:62: bit 2 of a constant inverted in 'if (rst) begin', in the logic of u_input.credit_in
         note: survivor 23 (all): rtl/top/hge_top.sv:240: u_router.idle stuck at 1 in '!smp_ready && !samples_in_flight && table_idle'
         note: survivor 29 (all): rtl/slice/hge_slice_scheduler.sv:90: u_slice2.scheduler.younger_pending[1] inverted in 'younger_pending & available'
         note: survivor 91 (control): rtl/top/hge_reorder_bist.sv:130: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_reorder_bist.done
         note: survivor 102 (control): rtl/slice/hge_slice_scheduler.sv:157: u_slice3.scheduler.younger_valid stuck at 1 as the condition of 'if (younger_valid) begin'
   figures: bench_latency_cycles=20 bench_peak_start_ns=4361.5 bench_peak_end_ns=7321.5 bench_throughput_pct=99.2

Cause and fix
-------------

The four mutants of the full draw and the two of the control draw that survived the full run of the top at
commit b95ae36 survive again. No check drawn from the specification can catch them, because none changes what
the interface page fixes at a port. Each was put into a copy of the RTL by hand and passed every run, and the
bench's README gives the argument for each:

* res_slot of slice 1 loaded in every cycle (4). The reorder buffer reads res_slot only with res_valid.
* one extra queue credit for slice 2 after each reset (19). The credit loop is twice a sample's time in the
  slice, so the ninth credit is never used.
* MBIST launched without waiting for an idle table router (23). A beat that the launch drops at its SRAM
  would have been cleared by March C- anyway.
* the younger level's bank 1 grant in slice 2 inverted (29). It repeats reads that no level uses and can
  cost a cycle at a table beat. By hand the workload run gave 99.1% instead of 99.2%.
* done of the reorder-buffer engine set by reset (91). MBIST control reads it only after the launch that
  clears it.
* the empty younger slot of slice 3 loaded with the incoming level (102). No SRAM enable, lane or result
  reads an empty slot.

The run with the RAM bypass catches the slice comparator that never reports, which the top's draw does not
hold. The TAP scans through the pause states cover 14 branches of the TAP controller that no run took before.
Each of the new TAP checks was seen failing on a copy of the TAP with one transition changed by hand
(Pause-DR to Shift-DR, Pause-IR to Update-IR, Capture-DR to Shift-DR)::

   ERROR at 15523.100 ns: IDCODE read 14845001 with a stop in Pause-DR
   ERROR at 16083.100 ns: BYPASS loaded with a stop in Pause-IR shifted 000000000
   ERROR at 17083.100 ns: IDCODE read 05211c00 after an Update-IR of the captured value and a scan with no Shift-DR

The check of words cut by a core reset was seen failing when the bench was made to expect every cut word to
hold its new value::

   ERROR at 5192.500 ns: level 9 of tag 1175 at (e4c2, 3490, d575) accepted in cycle 5152: got e4549eaa, expected 0019fc34

.. list-table::
   :header-rows: 1

   * - figure
     - full run of the top, commit b95ae36
     - this run
   * - mutants caught, all (at least 85%)
     - 26 of 30
     - 26 of 30
   * - mutants caught, control (at least 70%)
     - 18 of 20
     - 18 of 20
   * - lines covered (at least 90%)
     - 906 of 919, 98.6%
     - 913 of 919, 99.3%
   * - branches covered (at least 90%)
     - 353 of 372, 94.9%
     - 367 of 372, 98.7%
   * - bench runs, all twelve, wall time
     - 8.6 s
     - 5.5 s
   * - throughput on the scene, latency
     - 99.2%, 20 cycles
     - 99.2%, 20 cycles

The branches left are the idle arms of the reorder macro's model, which is clocked only in cycles that use it,
the default arms of two state decoders, and the AHB slave's error exit from waiting for the acknowledge to fall,
which needs core_ready to fall in exactly that state. Wall times vary with the load of the machine.

Not checked
-----------

The gate-level runs of the bench were not repeated on the netlists. The twelve runs also pass in the
four-state simulator, with one seed. The core reset in a table load accepts the old or the new word for each
word of a cut beat, and does not check that both words of a beat agree.
