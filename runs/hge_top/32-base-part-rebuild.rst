Base part rebuilt beside the large part
=======================================

Every RTL unit, the testbench and the flow now serve both parts, so the base part was rebuilt
to show that it is still release 2.1. In a fresh clone of 26d8d9c with ``build/`` empty,
``make THREADS=8 hge_slice-final hge_slice-views hge_slice-gds hge_top-final`` ran in
10 min 19 s (peak resident memory 4.6 GB), and the hand-off LEF rules and chain files of both
levels followed. Each file was compared with ``cmp`` against release 2.1's build of 70f4a35.

.. list-table::
   :header-rows: 1

   * - file
     - against release 2.1
   * - ``hge_slice/synth/hge_slice.v``, ``hge_top/synth/hge_top.v``
     - equal
   * - ``hge_slice/final/hge_slice.def``, ``hge_slice/final/hge_slice.v``
     - equal
   * - ``hge_top/final/hge_top.def``, ``hge_top/final/hge_top.v``
     - equal
   * - ``hge_slice/final/scan_chains.json``, ``hge_top/scan_chains.json``
     - equal
   * - hand-off ``hge_slice.lef``, ``hge_top.lef``
     - equal
   * - hand-off ``hge_slice_scan_chains.json``, ``hge_top_scan_chains.json``
     - equal but for the commit that each names
   * - ``hge_slice/final/hge_slice.gds``
     - equal record by record but for the dates in the library's and each structure's
       header

Each RTL change of the large part had been checked the same way on the synthesized netlists,
and each change of a shared flow script on the final layouts, during the work.

After 26d8d9c one commit (97d8d33) changed a layout input of the base top, the bump script,
so that the large top's pads in the top and bottom rows feed only the part of the pad that
their straps run under. Run on the base top's geometry, the script wrote its feed points and
the mesh straps' Tcl byte for byte as before, so the base layouts do not move. The base part's
bench, coverage and mutants with the opened testbench are in ``tb/README.rst``.
