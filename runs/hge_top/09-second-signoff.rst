Second sign-off of the top
==========================

The top was signed off again on the same routed layout, after the bench had been changed to assert every
reset from time 0 and to judge no output before the resets have acted. The run also recorded the top's
figures in runs/signoff.csv.

Gate simulation now passes on the synthesized and the routed netlist from three random starts and from
all ones::

    PASS  gatesim      24 of 24 items passed, 2405 s

Timing, clocks, electrical limits, routing, the constraints, coverage, equivalence and crossings pass as in
the first run. Two checks still fail for the causes found there::

    fail drop/VDD: 6.2659 % (at most 2.1), 43.9 mV at u_reorder.g_ram[0].u_ram.u_ram (93.82, 284.544)
    fail drop/VSS: 5.7909 % (at most 2.1), 40.5 mV at u_reorder.g_ram[6].u_ram.u_ram (143.456, 340.8)
    fail wells: 1880 n-wells reach no tap (fill every row): 203.013,337.75 um, 203.013,311.29 um, ...

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - gatesim
     - 0 of 24
     - 24 of 24
   * - setup at SS, hold at FF
     - +118.3 / +5.1 ps
     - unchanged
   * - IR drop VDD / VSS
     - 6.14 / 5.70%
     - 6.27 / 5.79%
   * - LVS wells
     - 1876 untapped
     - 1880 untapped

The drop stays the top's largest miss. The eight reorder macros are clocked every cycle on both ports,
so they draw 44 mW in two narrow columns. Gating each macro's read and write clock with its enable would
bring them near a quarter of that at the peak rate, and the mesh over the columns can take more M7 straps.
Neither was tried in this run, whose power figure is 174.9 mW.
