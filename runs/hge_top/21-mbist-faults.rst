MBIST with faulty macros
========================

The SRAM models never fail, so until now no run showed that a faulty cell sets its macro's
fail bit. The bench wrapper ``hge_tb_faults`` plants stuck and coupled cells into the models'
memories from the bench side, and ``+test=faults`` checks the exact fail vector of each case
through the TAP and the AHB registers (see ``tb/README.rst``, section Fault runs).

``scripts/mbist_fault_runs.py`` (``make mbist-faults``) built the bench in Verilator and ran
both seeds on the RTL of commit 560e4dc. Every case read its expected vector through both
ports, with done set and running clear::

    seed 13    fixed    TAP 4982200805  AHB 4982200805  expected 4982200805  done 11
    seed 13    coupled  TAP 2000004000  AHB 2000004000  expected 2000004000  done 11
    seed 13    seeded   TAP 080004c000  AHB 080004c000  expected 080004c000  done 11
    seed 13    clean    TAP 0000000000  AHB 0000000000  expected 0000000000  done 11
    seed 14    seeded   TAP 0000000440  AHB 0000000440  expected 0000000440  done 11
    mbist_fault_runs: PASS, 2 runs of 4 cases, every fail vector exact through the TAP and AHB

With ``--extra-fault`` one more stuck cell is planted (slice 2 bank 3 word 17 bit 5) that the
bench leaves out of its list, and the run failed as it must::

    mbist_fault_runs: the seed 13 run's case fixed read 4982280805 and 4982280805, expected 4982200805

On the release netlists of 1.0, the MBIST netlist simulation's faults case planted 12 cells
and read exactly fail bits 0, 2, 11, 14, 21, 25, 31, 32, 35, 37 and 38 through the TAP and
AHB, and done came at 3,873.8 ns as in the clean case. The release build's netlists ran it
again (run record "Release 1.1" of the top).

The two slice mutants that rested on fault-free models were put into a copy of the RTL by
hand and run with ``+test=faults``. Mutant 1 (a compare bit stuck at 0) failed the fixed case,
``fail bit 31 (slice 3 bank 7) reads 0 ... expected 1``, and mutant 17 (the drain count short)
failed the coupled case, ``fail bit 14 (slice 1 bank 6) reads 0 ... expected 1``. Both still
pass ``+test=mbist +seed=8``. Sign-off's mutant check cannot run the fault bench, so both stay
survivors of its draw, and the mutant checks of both levels gave 27 of 30 and 26 of 30 as
before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - now
   * - faulty macros shown to set their fail bit
     - none
     - 15 of 40 over the fixed, coupled and seeded cases of seeds 13 and 14, and 11 in the
       netlist case
   * - slice mutants 1 and 17
     - survive, argued unobservable
     - caught by the fault runs when put in by hand, survive sign-off's draw
