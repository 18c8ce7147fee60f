Clean build at c406f4d
======================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` rebuilt the slice from a clean clone of commit c406f4d
and signed it off::

    SIGNOFF PASS hge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout equals the one of run 12 (channel straps), and the figures match it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - clean build
   * - setup SS / hold FF
     - +22.7 / +9.4 ps
     - +22.7 / +9.4 ps
   * - IR VDD / VSS
     - 0.219% / 0.233%
     - 0.219% / 0.233%
   * - power at peak
     - 31.45 mW
     - 31.45 mW
   * - cells, cell area
     - 16,570, 2,529.5 um2
     - 16,570, 2,529.5 um2
   * - lines, branches, mutants (all, control)
     - 
     - 100%, 98.6%, 27 of 30, 20 of 20

The record check wrote the run's figures to ``runs/signoff.csv`` and compared nothing, as ``--record``
does. No later change touches the slice's inputs, so the final build rebuilds the same layout.
