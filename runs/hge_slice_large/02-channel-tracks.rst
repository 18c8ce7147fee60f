Vertical tracks in the bank channels
====================================

The first global route of the large slice (``make PART=large THREADS=6 hge_slice-grt``) overflowed five gcell edges
by one vertical track, all in the first channel between bank columns 0 and 1, four of them at the read-data ends
of the south banks::

   comment: capacity:21 usage:22 congestion:1
   bbox = (40.4700, 55.8600) - (41.0400, 56.4300) on Layer -

The nets there are the read data of the two banks facing the channel and the first level of their select
tree, the table-load write data on its way down to the ``wd_in`` pins, and the RAM-bypass registers of bank 0.
The power grid script added M5 strap pairs halfway between the core grid's straps over every channel, as the base
slice does over its one channel of 33 um. A channel of the large slice has 8 um of rows, and it got two more
pairs in the first channel and one in the second, beside the two core pairs of each. Their vias from M2 to M5 take
M3 and M4 tracks at every row, and the first channel, with one pair more, was the one that overflowed.

The strap pairs over the channels are now a setting (``PDN_CHANNEL_STRAPS``), on for the base part and off for the
large part. A wider channel was tried as well, with the 3.6 um that the core has to spare between the column
pairs. The placer filled the wider channel with more cells and the overflow stayed, so the channels keep their
12 um. A lower placement density of 0.5 moved the overflow without removing it, and was dropped.

.. list-table:: Global route of each trial, worst setup at SS before and after repair, ps
   :header-rows: 1

   * - channels
     - channel straps
     - place density
     - overflowed edges
     - func, before / after repair
     - capture, before / after repair
   * - 12 um
     - on
     - 0.65
     - 5
     - +19.3 / +35.4
     - +38.2 / +40.8
   * - 13.8 um
     - on
     - 0.65
     - 10
     - +35.7 / +33.0
     - +35.7 / +34.5
   * - 12 um
     - off
     - 0.65
     - 2
     - +18.7 / +35.6
     - +26.3 / +35.6
   * - 13.8 um
     - off
     - 0.65
     - 5
     - +25.8 / +35.7
     - +36.2 / +37.6
   * - 12 um
     - off
     - 0.5
     - 2
     - +24.9 / +32.1
     - +36.7 / +33.5

The kept trial leaves two edges of the first channel over by one track each, at (40.5, 54.7) and
(40.5, 55.3) um, at the ordinary layer adjustment of 0.25. Detailed routing was started on it and ended with no
marker (run 03). The channels carry the core grid's M5 straps alone, so their drop was not judged here. Sign-off's
IR check of the large slice has not run.

The trial at a density of 0.5 also showed a fault of ``flow/hge_slice/port_pull.tcl``. Timing-driven placement
removed a port buffer that the port fence had listed, and the pull stopped on the destroyed instance. The base part
never met it, and the script is unchanged.
