Smallest spare cover of the top
===============================

Release 2.0's top carried 28 spare clusters (2.09% of its cells) where the plan asks for
about 1.5%, because the reach of 20 um, not the share, sets the count along the spine and in
the west channel. A trial outside the flow had traded three clusters for two and found a
cover of 26 on the same placement. Release 2.1 takes the smallest cover the flow can find.

``flow/common/spares_plan.py`` now searches, after its four slides and only where the reach
sets the count, every set of three chosen clusters within four reaches of each other, most
compact first, for one or two free slots that reach every target that only those three
reached. Each candidate pair is first tested on a sample of 256 of the three's targets and
then on all of them. After each trade the redundant clusters are dropped and pairs merged,
and the search starts again until it finds no trade. It is bounded by a count of tests
(6,000,000 by default), not by time, so that it gives the same plan on any machine, and its
log says whether it converged.

.. list-table::
   :header-rows: 1

   * - placement
     - clusters before the search
     - after
     - share
     - run time
   * - release 2.0's top, planner alone
     - 28
     - 26
     - 2.38% to 2.21% of the placed logic
     - 31 to 39 s
   * - release 2.0's slice
     - 23
     - 23, share-bound, no search
     - 1.86%
     - 32 to 42 s
   * - release 2.1's top, in the flow
     - 26
     - 26, no further trade in 3,674,067 tests (18.2 s)
     - 2.20% of the logic cells
     - 

On release 2.0's placement the plan's 26 clusters passed the placed spare check
(``scripts/check_spares.py``): every logic cell and every free site within 12 um of one is
within 19 um of a spare, the farthest at 19.0 um, and no cluster is redundant. A planner that
accepted pairs without the full test was stopped by its own check after placement. The plan
was the same in two runs of the planner alone and three runs in the router, which also gave
the same DEF. Release 2.1's own placement came to 26 clusters after the slides, and the search
found no trade in it. Whether 25 clusters can reach every target was not explored. The share
stays over the plan's 1.5%, because the reach sets the count, and the README lists it.
