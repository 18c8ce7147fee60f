Local search for a smaller spare cover
======================================

Release 2.1's top carries 26 spare clusters, the cover that the planner's trades of three
clusters for two settle on. Whether 25 clusters could reach every target had not been tried.
``make hge_top-spares-search`` now runs the planner on the placed top's saved layout
(``build/hge_top/spares/layout.txt``) with the flow's settings, and after the trades it
searches for a cover with one cluster fewer. It writes its own plan under
``build/hge_top/spares_search/`` and leaves the flow's plan and layout alone.

The search (``flow/common/spares_search.py``) is a weighted local search over the planner's
own slots and targets. Each move takes out the cluster whose loss uncovers the least weight,
adds, for one uncovered target drawn at random, the free slot that covers the most uncovered
weight, and raises the weight of every target still uncovered. A cluster just taken out or
put in is kept where it is for one or two moves. Whenever every target is covered the cover
is kept and one more cluster is taken out. A slot that shares sites with a chosen cluster is
never added, and the best cover must reach every target with no shared site before the
planner places it. The count of moves and the seed are fixed, so the result does not depend
on the machine.

.. list-table::
   :header-rows: 1

   * - placement
     - flow's cover
     - after 20,000 moves, seed 1
     - cells
     - run time
   * - release 2.1's top (placement equal to the release build of 70f4a35)
     - 26 clusters
     - 25 clusters, largest distance 19.0 um
     - 312 to 300
     - 204 s for the search, 219 s with the trades

Lines from ``build/hge_top/spares_search/search.log``::

  spares_plan: 26 clusters once they slide north, and are dropped and merged again
  spares_search: 26 clusters from the planner, 25 after a local search of 20000 moves with seed 1, in 203.8 s
  spares_plan: 25 clusters, 300 cells, 2.12% of the logic cells, largest distance from a logic cell or a free site near one to a spare 19.0 um

The 25 clusters are 2.12% of the placed logic cells, about 1.84% of the final ones, against
1.91% for the flow's 26. The search found no cover of 24 in its 20,000 moves, and no lower
bound on the count was proven.

So the flow's cover of 26 is not the smallest. Release 2.1 keeps it, because a different cover
moves cells on every mask of the top. The search is not part of the flow, its plan was not
placed or routed, and the placed spare check was not run on it. A later tape-out of the top
can take the search into the planner.
