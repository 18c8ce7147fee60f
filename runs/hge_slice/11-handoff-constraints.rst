Stand-alone hand-off constraints
================================

The committed SDCs take their port budgets from sign-off's helper: ``at_mean_arrival core_clk`` returns
``-clock core_clk -reference_pin PIN`` for the register nearest the mean clock arrival, and every
``set_input_delay`` and ``set_output_delay`` counts from that pin. Integration cannot run the helper, so
``make handoff`` writes each mode's SDC once per corner with the arrival written in as a number
(``scripts/handoff_sdc.py``), measured on the final layout in a session of that corner
(``flow/common/handoff_arrival.tcl``). Each hand-off SDC is then timed on the final layout beside the
committed one, and the worst setup and hold slack from the input ports and to the output ports are compared
(``flow/common/handoff_check_sdc.tcl``, ``scripts/handoff_slack.py``).

First form: the mean as a number
--------------------------------

The first hand-off SDC added the mean arrival (161.92 ps at SS) to each input budget and took it off each
output budget. Timed on the slice of commit b95ae36 in func mode at SS, every port path moved by more than
100 ps::

   Startpoint: tbl_data[27] (input port clocked by core_clk)
      0.00    0.00   clock network delay (ideal)
    761.92  761.92 v input external delay
     12.96   slack (MET)

The helper also sets every clock propagated once the tree is built, and the committed SDCs rely on that side
effect. Without it the hand-off SDC timed ideal clocks. The hand-off SDC now sets
``set_propagated_clock [all_clocks]`` where the helper was called.

With propagated clocks the hand-off SDC was 15.6 ps looser than the committed one on inputs and 8.4 ps looser
on outputs. The reference pin's arrival carries the 5% derates, late for a launch and early for a capture,
and the mean lies midway between the two::

   (core_clk ^) r 146.34:177.50 f ---:---

A hand-off SDC that is looser than the one that was signed off would let integration use slack that the block
never showed, so the script now writes the reference register's early and late arrivals: the late one for
input -max and output -min, the early one for input -min and output -max. Inputs then time exactly as
committed. Outputs come out tighter by the reconvergence credit that a pin reference earns and a number does
not, which is at most the spread between early and late arrival. ``scripts/handoff_slack.py`` fails a hand-off
SDC that is looser by more than 0.5 ps or tighter by more than that spread, and
``tests/cases/handoff/slack_looser.txt`` holds the figures of the second form as its bad input.

.. list-table:: func mode at SS, slice of commit b95ae36, worst slack in ps
   :header-rows: 1

   * - port paths
     - committed SDC
     - mean, ideal clocks
     - mean, propagated
     - early and late of the reference
   * - setup from inputs
     - 157.10
     - 12.96
     - 172.68
     - 157.10
   * - setup to outputs
     - 129.90
     - 331.48
     - 138.25
     - 122.67
   * - hold from inputs
     - 48.04
     - 195.87
     - 63.62
     - 48.04
   * - hold to outputs
     - 96.35
     - -48.90
     - 104.70
     - 89.12

On the slice and the top rebuilt from the working tree of commit c061b2b, the commit that the manifests in
``build/handoff`` name, all 12 hand-off SDCs of each level (four modes, three corners) passed the comparison.
Inputs timed as committed within 0.01 ps. Outputs came out at most 14.6 ps tighter in the slice (shift, SS,
hold) and 48.2 ps tighter in the top (func, SS, hold), against a spread between early and late arrival of
31.9 ps and 57.1 ps there.

.. list-table:: func mode at SS, worst port slack of the rebuilt layouts in ps
   :header-rows: 1

   * - port paths
     - slice, committed
     - slice, hand-off
     - top, committed
     - top, hand-off
   * - setup from inputs
     - 153.33
     - 153.33
     - 140.69
     - 140.69
   * - setup to outputs
     - 155.00
     - 140.37
     - 225.43
     - 199.90
   * - hold from inputs
     - 35.26
     - 35.26
     - 63.58
     - 63.58
   * - hold to outputs
     - 71.23
     - 63.30
     - 91.93
     - 43.75

Timing model and driving cell
-----------------------------

The Liberty views are written from the func SDC with the clock port's ``set_driving_cell`` taken out
(``all_inputs -no_clocks``). On the slice of commit b95ae36 the router's timing model came out byte for byte
the same with the committed SDC, with the clock port's driver taken out, and with every driver taken out, so
this router does not count the driver into the arcs. The clock port's driver stays out all the same, because
another timer may count it.

Not checked
-----------

The timing models were not read back into a top and compared with flat timing. ``write_timing_model`` leaves
out exceptions with ``-through`` or ``-to``, so the model times scan_out without the multicycle of the 1 GHz
modes and is tighter there than the SDC. The three SPEF files of a level come from the kit's one set of
extraction rules, so they hold the same parasitics.
