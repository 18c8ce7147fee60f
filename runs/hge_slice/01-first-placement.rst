First placement of the slice
============================

The first placement of the slice RTL (13,722 cells after synthesis, 3,031 flops) met setup at the slow corner
by the repair's own estimate, but 29 port registers stood more than 20 um from their pins. The check reported
these lines::

   FAIL  2 registered ports without a register found ['smp_valid', 'tbl_valid']
   FAIL  29 port registers over 20 um from their pins, worst bist_done at 39.7 um
   info  res_data[36] register result.g_field\[1\].field\[4\]$_DFF_P_ at 29.8 um

Two causes were found. The result registers were placed together beside the logic, while the pins of their bus
were spread over the north third of the edge. The valid inputs drive a clock gate enable, which the flow had
set dont_touch, so the router refused their port buffers (RSZ-0085) and no fence could find them.

The port registers and port buffers are now fenced into a 10 um strip along the pin edge, the pins are placed
again after the first global placement so that they follow their registers, and the cells are then placed
once more around them. The dont_touch on the clock gates was dropped, because repair keeps them anyway.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - port registers over 20 um
     - 29
     - 6
   * - worst distance, um
     - 39.7
     - 52.4
   * - ports without a port buffer
     - 2
     - 0

The six left were table data and valid registers at the south end, whose pins lost their places to the crowd of
table pins there. Run 02 deals with them.
