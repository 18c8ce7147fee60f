Macro input slack at 1.1 GHz
============================

The speed grade's last planned means, useful skew on the bank clocks, is bounded by the worst
setup slack over every input pin of a bank (*Andermatt-HGE design review*, row G4). Synthesis
at the new period met every path group, so no skew was spent, and this record gives the bound
as the release 2.0 layouts stand.

``make hge_slice-macro-inputs`` and ``make hge_top-macro-inputs`` time the final DEF of each
level with the parasitics of its sign-off run, one session a mode and corner, in func, capture
and mbist at SS and FF (``flow/hge_slice/macro_inputs.tcl``, ``flow/hge_top/macro_inputs.tcl``).
Each bank's inputs are taken in three classes: the address (``addr_in``), the enables (``ce_in``,
``we_in``) and the table load's write data (``wd_in``). The BIST engine drives all three in
mbist. Each reorder macro's inputs at the top are taken as its read side (``raddr_in``,
``ren_in``) and its write side (``waddr_in``, ``wdata_in``, ``wmask_in``, ``wen_in``).

The figures below come from those targets, with the report files of commit 7dac922, run on
the release build of commit 8419b39 (the layouts of the Status of release 2.0 in the README).
``make release`` now writes them to ``build/groups/summary.txt`` as well, and its run at
commit 7dac922 gave the same figures (``signoff/reports/release-2.0/groups.txt``).

The slice's three mode constraints differ only in their title, so func, capture and mbist give
the same figure for every pin: every path into a bank, the BIST engine's included, is timed in
each mode.

.. list-table:: Worst setup slack into each bank, ps, at SS (at FF in brackets)
   :header-rows: 1

   * - bank
     - address
     - enables
     - write data
   * - 0
     - +414.1 (+633.0)
     - +407.5 (+629.2)
     - +421.7 (+613.1)
   * - 1
     - +310.0 (+580.8)
     - +339.6 (+594.3)
     - +391.4 (+611.9)
   * - 2
     - +364.2 (+601.0)
     - +377.4 (+608.2)
     - +375.6 (+598.6)
   * - 3
     - +338.4 (+596.4)
     - +336.2 (+595.6)
     - +378.2 (+605.8)
   * - 4
     - +350.1 (+597.1)
     - +351.3 (+598.5)
     - +376.6 (+594.0)
   * - 5
     - +304.1 (+575.4)
     - +309.7 (+577.4)
     - +379.2 (+608.6)
   * - 6
     - +352.3 (+596.5)
     - +359.3 (+600.4)
     - +328.2 (+562.2)
   * - 7
     - +269.2 (+568.7)
     - +290.1 (+579.2)
     - +397.7 (+610.2)

The worst input of all, +269.2 ps at SS, is bank 7's ``addr_in[4]``. The report also gives the
worst slack into the banks from each of their sources, in every mode:

.. list-table:: Worst setup slack into any bank by source, ps
   :header-rows: 1

   * - source
     - SS
     - FF
   * - BIST engine (``bist.*``)
     - +269.2
     - +562.2
   * - scheduler (``scheduler.*``)
     - +404.4
     - +636.5
   * - table load's write data (``write_data*``)
     - +413.1
     - +621.6

A path report of that endpoint, read once in mbist at SS with the same layout and parasitics,
starts at ``bist.bist_enable[7]``, whose select fans out through an inverter, two rebuffers and
an OAI22 of the address mux; the bank's clock arrives 18 ps before that flop's. So the BIST
engine, not the scheduler, sets the bound, as row G4 expected.

At the top, the reorder macros' worst inputs are +205.7 ps at SS (write side of
``u_reorder.g_ram[6]``) and +505.8 ps at FF (read side of ``u_reorder.g_ram[4]``), the same in
all three modes.

A bank clock could so be made up to about 269 ps early at SS before any input of bank 7 fails
setup, and more for the other banks. The bank reads, the group that an early bank clock would
help, closed at +31.1 ps at the end of the flow (run record "Speed grade at 1.1 GHz") and the
slice at +28.9 ps in sign-off, so no skew is taken. The hold side of an early bank clock, the
paths that the banks launch into the return registers, was not measured here.
