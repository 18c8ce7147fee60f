#!/usr/bin/env python3
"""Smaller spare covers by local search"""

import argparse
import random
import sys
import time

import numpy

import spares_plan


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Every other option goes to the spare planner.")
    parser.add_argument("--steps", type=int, default=40000, help="moves that the search may make")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_known_args()


class SearchingCover(spares_plan.Cover):
    """The planner's cover, followed by a search that tries one cluster fewer each time it reaches every target"""

    steps = 0
    seed = 1

    def trade_triples(self, chosen, distance, budget):
        kept, trades, spent, settled = super().trade_triples(chosen, distance, budget)
        started = time.process_time()
        found = self.search(kept)
        print(f"spares_search: {len(kept)} clusters from the planner, {len(found)} after a local search of "
              f"{self.steps} moves with seed {self.seed}, in {time.process_time() - started:.1f} s", flush=True)
        return found, trades, spent, settled

    def search(self, start):
        count = len(self.targets.points)
        reached = numpy.unpackbits(self.matrix, axis=1, bitorder="little")[:, :count].astype(bool)
        targets_of = [numpy.flatnonzero(row) for row in reached]
        slots_of = [numpy.flatnonzero(column) for column in reached.T]
        del reached
        weight = numpy.ones(count)
        covering = numpy.zeros(count, dtype=numpy.int32)
        for number in start:
            covering[targets_of[number]] += 1
        chosen = list(start)
        best = list(start)
        banned = {}
        rng = random.Random(self.seed)

        # Weigh each target by how long it has gone uncovered, swap one cluster a move, and drop a cluster
        # whenever every target is covered
        def loss(number):
            own = targets_of[number]
            return weight[own][covering[own] == 1].sum()

        def drop(number):
            chosen.remove(number)
            covering[targets_of[number]] -= 1

        for move in range(self.steps):
            uncovered = numpy.flatnonzero(covering == 0)
            if not len(uncovered):
                best = list(chosen)
                drop(min(chosen, key=lambda number: (loss(number), number)))
                continue
            free = [number for number in chosen if banned.get(number, -1) < move]
            removed = min(free or chosen, key=lambda number: (loss(number), number))
            drop(removed)
            banned[removed] = move + 2
            target = uncovered[rng.randrange(len(uncovered))]
            candidates = [int(number) for number in slots_of[target]
                          if banned.get(int(number), -1) < move and not self.clashes(int(number), chosen)]
            if candidates:
                def gain(number):
                    own = targets_of[number]
                    return weight[own][covering[own] == 0].sum()
                added = max(candidates, key=lambda number: (gain(number), -number))
                chosen.append(added)
                covering[targets_of[added]] += 1
                banned[added] = move + 1
            weight[covering == 0] += 1
            if move % 5000 == 0:
                print(f"spares_search: move {move}, {len(chosen)} clusters, {len(uncovered)} targets uncovered, "
                      f"best {len(best)}", flush=True)

        # Keep the best cover only if it reaches every target with no clash and no redundant cluster
        if spares_plan.union(self.masks, best) != self.targets.all:
            sys.exit("spares_search: the best cover misses targets")
        if any(self.clashes(number, [other for other in best if other != number]) for number in best):
            sys.exit("spares_search: two clusters of the best cover share sites")
        return spares_plan.drop_redundant(self.masks, best)


def main():
    args, rest = parse_arguments()
    SearchingCover.steps = args.steps
    SearchingCover.seed = args.seed
    spares_plan.Cover = SearchingCover
    sys.argv = [sys.argv[0]] + rest
    spares_plan.main()


if __name__ == "__main__":
    main()
