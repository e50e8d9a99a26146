#!/usr/bin/env python3
"""Capacity of the vote path: an ideal scheduler with P word ports against the vote path as built."""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dtt import generator, tablepath  # noqa: E402
from dtt.evaluate import efficiency  # noqa: E402
from dtt.geometry import address_of, group_of, turn_of, way_of  # noqa: E402
from dtt.pairs import BoundWord, RuleVotes, hit_words, pair_in_release_order  # noqa: E402
from dtt.trigger import TriggerModel  # noqa: E402


def ideal(ports):
    """Every word of the pair rule can be issued six cycles after its hit's release. Each cycle the
    ports take the pending words with the earliest read, one per way and only ways that do not read
    two cycles later, when the word is issued. Words that can no longer be issued are skipped."""

    class Ideal(RuleVotes):
        def run(self, hits):
            pairing, released = pair_in_release_order(self.sl, hits)
            self.hits, self.pairs = pairing.hits, pairing.pairs
            self.counters.update(pairing.counters)
            self.counters["skipped_words"] += 0

            ready = []
            for order, (source, hit, kmask) in enumerate(pairing.expansions):
                for (t0g, pg), mask in hit_words(hit, kmask).items():
                    way = way_of(group_of(t0g), pg, hit.layer)
                    ready.append((released[id(source)] + 4, tablepath.read_cycle(t0g, pg), order, t0g, pg, way,
                                  hit.layer, mask))
            ready.sort()
            words, pool, index = [], [], 0
            n = ready[0][0] if ready else 0
            while index < len(ready) or pool:
                while index < len(ready) and ready[index][0] <= n:
                    pool.append(ready[index])
                    index += 1
                issue = n + 2
                kept = [w for w in pool if issue < w[1]]
                self.counters["skipped_words"] += len(pool) - len(kept)
                kept.sort(key=lambda w: (w[1], w[2]))
                taken, used = set(), set()
                for place, (_, _, _, t0g, pg, way, layer, mask) in enumerate(kept):
                    if len(taken) == ports:
                        break
                    if way in used or way >> 3 == tablepath.scan_half(issue):
                        continue
                    used.add(way)
                    taken.add(place)
                    words.append(BoundWord(issue, way, address_of(group_of(t0g), pg), turn_of(t0g), t0g, pg, layer,
                                           mask))
                pool = [w for place, w in enumerate(kept) if place not in taken]
                n += 1
                if not pool and index < len(ready):
                    n = max(n, ready[index][0])
            words.sort(key=lambda w: w.cycle)
            return words

    return Ideal


def run(job):
    name, ports, crossings, seed = job
    path = {"built": tablepath.TablePath, "rule": RuleVotes}.get(name) or ideal(ports)
    event = generator.design_background(0, crossings, seed=seed)
    model = TriggerModel(vote_path=path, land=lambda words: (words, {}))
    model.run_lines(0, generator.lane_words(event, seed=seed + 1))
    found, total, _, _ = efficiency(model, event)
    skipped = model.counters["skipped_words_sl0"] + model.counters["skipped_words_sl1"]
    return name, ports, seed, found["all"], total["all"], skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--crossings", type=int, default=30000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    jobs = [(name, ports, args.crossings, seed) for seed in args.seeds
            for name, ports in (("rule", 0), ("built", 8), ("ideal", 4), ("ideal", 5), ("ideal", 6))]
    print("| Vote path | Ports | Seed | Four-hit tracks found | Efficiency | Skipped words |")
    print("|---|---|---|---|---|---|")
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, ports, seed, found, total, skipped in pool.map(run, jobs):
            label = {"rule": "pair rule, no word skipped", "built": "hit table (as built)"}.get(name, "ideal")
            print(f"| {label} | {ports or '-'} | {seed} | {found} of {total} | {100 * found / total:.2f} % | "
                  f"{skipped} |")


if __name__ == "__main__":
    main()
