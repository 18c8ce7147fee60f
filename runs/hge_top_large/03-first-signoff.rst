First sign-off of the large top
===============================

The first whole sign-off run of the large top (``signoff run signoff/hge_top_large.toml -j 4``)
started on the layout of run "First full pass of the large top", beside the slice's grid work,
and was stopped after 57 minutes, once its remaining checks (DRC and mutants) had nothing left
to tell that the next run would not.

::

  FAIL  lvs          1 of 3 items passed
          fail gds/cells: 1 cells differ between the GDS and the database: hge_slice_large is not drawn as in its library
  FAIL  macros
          fail lef/hge_slice_large: 182 differences from the LEF that the layout was made with
  ERROR ir           0 of 2 items passed
          error drop/VDD: power.sources: ['M9', 69.044, 466.03] lies on no wire of VDD
          error drop/VSS: power.sources: ['M9', 66.103, 3.23] lies on no wire of VSS

The LVS and macro failures came from the slice, which was rebuilt with its new grid while the
run read the top's GDS and LEF of the slice before it. The top was built again on the new
slice before the next run.

The drop analysis stopped on feed points of the top and bottom pad rows. Each net's M9 straps
run from its first to its last M8 strap, VDD from 2.798 to 463.494 um and VSS from 5.739 to
466.435 um, and a pad of the top or bottom row reaches up to 3 um past them. The bump script
now spreads each pad's points over the part of the pad that its net's straps run under. On the
base top's geometry it writes the same points and straps byte for byte, and on the large top
all 750 points lie on a strap of their net.

Every other check that finished passed: size, structure, design, crossings (15), placement,
equivalence, RTL, parasitics, bench (17), electrical, corners, slack (84 items, every mode at
SS, TT and FF), grid, clocks, constrained, exceptions, SDC, power, routing, coverage and the
gate-level simulation. The run was stopped before it wrote its power figure. Its power report
gives the top's own cells and reorder macros 16.83 mW, and with the four slices at the
55.85 mW of the slice's first run and the reorder macros' 8 x 0.22 mW of top-up, the figure
would have been about 242.0 mW. The top's power goal was first set from that sum at 245.0 mW
and then, once the run of ``make signoff`` had given 241.69 mW, at 2% above that figure,
246.5 mW. Its mutant check ran on the RTL before the top's module name was written literally and
would have caught nothing.
