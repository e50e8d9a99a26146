#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np  # noqa: E402

from dtt import projection  # noqa: E402
from dtt.geometry import ASSOC_READ_CYCLES, ASSOC_STORE_CYCLES, scan_cycle, wire_x  # noqa: E402
from dtt.lanes import Hit  # noqa: E402
from dtt.trigger import (COMB_CAP, Candidate, Config, TriggerModel, associate, association_store,  # noqa: E402
                         combinations, find_peaks, plateau)

BELOW = 1           # association reaches bins b - 1 to b
PORT_CYCLES = 4     # the core's vote generator holds a hit for 4 cycles after its release, the testbench for none


def stored(hits):
    """The hits that the association store holds, and how many it turns away, for hits released in
    order of S."""
    return association_store(sorted(hits, key=lambda h: h.start))


def drive_cycles(groups):
    """The cycle in which the testbench drives each hit: in file order, one per cycle, from 2 (S + 6) on."""
    cycles = {}
    last = None
    for group in groups:
        for hit in group.ordered():
            cycle = 2 * (hit.start + 6)
            if last is not None and cycle <= last:
                cycle = last + 1
            cycles[id(hit)] = cycle
            last = cycle
    return cycles


def seen_by(candidate, by_stamp):
    """The hits that the candidate reads, by stamp, under the model's rule for the store's write delay."""
    idx = 2 * (candidate.t0 & 1) + candidate.rank
    last = scan_cycle(candidate.t0 & ~1) + ASSOC_READ_CYCLES + idx - ASSOC_STORE_CYCLES
    return {stamp: [hit for cycle, hit in entries if cycle <= last] for stamp, entries in by_stamp.items()}


def track_hits(t0, positions, wait=1):
    """Hits of a track given its position in every layer (u); absent layers are None, and a point on a
    cell edge gives no hit."""
    hits = []
    for layer, x in enumerate(positions):
        if x is None:
            continue
        column = x // 1024 if layer % 2 == 0 else (x - 512) // 1024
        d = abs(x - wire_x(layer, column))
        k, fine = divmod(d, 32)
        if k > 15:
            continue
        hits.append(Hit(0, layer, column, t0 + k, fine, start=t0 + k + wait))
    return hits


def line(x_ref, tan):
    return [int(round(x_ref + tan * 317 * (layer - 1.5))) for layer in range(4)]


class Group:
    def __init__(self, name, t0g, config):
        assert t0g % 2 == 0
        self.name = name
        self.t0g = t0g
        self.config = config
        self.bins = []            # (slot, slope, bin, count)
        self.hits = []
        self.stray = 0
        self.check = True
        self.reset_release = None

    def peak(self, slot, slope, b, count):
        self.bins.append((slot, slope, b, count))

    def plane(self, slot):
        counts = np.zeros((4, 64), dtype=np.int8)
        for s_slot, slope, b, count in self.bins:
            if s_slot == slot:
                counts[slope, b] = count
        return counts

    def ordered(self):
        return sorted(self.hits, key=lambda h: (h.start, h.layer, h.column))

    def expected(self, hits, cycles):
        """Candidates with their segments or None, and the counts of events 1 and 2, for the stored hits among hits."""
        cfg = self.config
        model = TriggerModel(cfg)
        kept, _ = stored(hits)
        by_stamp = defaultdict(list)
        for hit in kept:
            by_stamp[hit.stamp].append((cycles[id(hit)] - PORT_CYCLES, hit))
        results = []
        overflow = 0
        cap = 0
        for slot in range(2):
            counts = self.plane(slot)
            # the first two peaks in position order
            peaks = sorted(find_peaks(counts, cfg.threshold), key=lambda p: (p[2], p[1]))
            for rank, (count, slope, b) in enumerate(peaks[:2]):
                span = plateau(counts, slope, b)
                candidate = Candidate(self.t0g + slot, rank, b, slope, span, count)
                seen = seen_by(candidate, by_stamp)
                combos = combinations(associate(candidate, seen, BELOW), span, cfg.prune_tol)
                overflow += len(combos) > COMB_CAP
                every = associate(candidate, seen, BELOW, keep=64)
                cap += any(len({id(hit) for _, hit, _ in options}) > 2 for options in every.values())
                results.append((candidate, model._fit_candidate(0, candidate, seen)))
        return results, overflow, cap

    def write(self, out, cycles):
        cfg = self.config
        out.write(f"group {self.name} {self.t0g} {cfg.threshold} {cfg.chi2_cut} {cfg.prune_tol}\n")
        for slot, slope, b, count in self.bins:
            out.write(f"bin {slot} {slope} {b} {count}\n")
        if self.reset_release is not None:
            out.write(f"reset {self.reset_release}\n")
        if not self.check:
            out.write("nocheck\n")
        for hit in self.ordered():
            entry = projection.table()[(hit.layer << 5) | hit.fine]
            out.write(f"hit {hit.layer} {hit.column} {hit.stamp} {hit.fine} {hit.start} {entry:028x}\n")

        results, overflow, cap = self.expected(self.hits, cycles)
        _, dropped = stored(self.hits)
        for slot in range(2):
            extra = len(find_peaks(self.plane(slot), cfg.threshold)) - 2
            if extra > 0:
                out.write(f"extra {slot} {extra}\n")
            for c, seg in results:
                if c.t0 != self.t0g + slot:
                    continue
                out.write(f"cand {slot} {c.rank} {c.bin} {c.slope} {c.span[0]} {c.span[1]} {c.count}\n")
                if seg is None:
                    continue
                ids = []
                for layer in range(4):
                    key = seg.ids[layer]
                    ids.append(0 if key is None else (1 << 17) | (key[1] << 11) | (key[2] << 5) | key[3])
                out.write(f"seg {seg.t0} {seg.rank} {seg.hits} {seg.x_ref} {seg.tan} {seg.chi2} "
                          + " ".join(f"{v:05x}" for v in ids) + "\n")
        out.write(f"overflow {overflow}\n")
        out.write(f"cap {cap}\n")
        out.write(f"store {dropped}\n")
        out.write(f"stray {self.stray}\n")
        out.write("end\n")


def summary(expected):
    results, _, cap = expected
    return [None if seg is None else (seg.hits, seg.x_ref, seg.tan, seg.chi2, seg.ids) for _, seg in results], cap


def config(**values):
    return Config(assoc_below=BELOW, **values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "seg_unit.txt"))
    args = parser.parse_args()
    groups = []
    t0g = 1024

    # PEAK AND TIE RULE, POSITION ORDER, PLATEAU, PLANE EDGES
    g = Group("peaks", t0g, config(threshold=2))
    g.peak(0, 1, 10, 3)
    g.peak(0, 1, 11, 3)
    g.peak(0, 2, 40, 4)
    g.peak(0, 0, 60, 2)
    g.peak(0, 3, 7, 2)
    g.peak(0, 1, 7, 3)
    g.peak(1, 0, 50, 3)
    g.peak(1, 1, 20, 3)
    g.peak(1, 2, 21, 3)
    for slope in (1, 2, 3):
        g.peak(1, slope, 15, 4)
    g.peak(1, 0, 33, 1)
    g.peak(1, 3, 63, 2)
    groups.append(g)

    g = Group("corners", t0g + 64, config(threshold=2))
    g.peak(0, 0, 0, 2)
    g.peak(0, 3, 63, 2)
    g.peak(1, 2, 15, 3)
    g.peak(1, 1, 16, 3)
    g.peak(1, 3, 31, 2)
    g.peak(1, 0, 32, 2)
    groups.append(g)

    # ONE FOUR-HIT TRACK, SLOT 1
    g = Group("track", t0g + 128, config(threshold=4, chi2_cut=1024))
    g.peak(1, 2, 20, 4)
    g.hits += track_hits(g.t0g + 1, [20661, 20740, 20850, 20899], wait=2)
    groups.append(g)

    # MORE THAN EIGHT COMBINATIONS
    g = Group("overflow", t0g + 192, config(threshold=4, chi2_cut=65535, prune_tol=1023))
    g.peak(0, 1, 30, 4)
    g.peak(0, 2, 30, 4)
    g.hits += track_hits(g.t0g, [30 * 1024 + 512 - 9, 30 * 1024 + 7, 30 * 1024 + 512 + 12, 30 * 1024 - 5])
    groups.append(g)

    # FOUR CANDIDATES, EACH WITH ITS OWN TRACK
    g = Group("full", t0g + 256, config(threshold=4))
    for slot in range(2):
        for rank, b in enumerate((9 + 24 * slot, 20 + 24 * slot)):
            tan = 0.3 - 0.2 * rank
            x_ref = 1024 * b + 200 + 150 * slot
            g.peak(slot, 2 if tan >= 0 else 1, b, 4)
            positions = line(x_ref, tan)
            positions[2 * slot + rank] += 7 * (rank + 1)
            g.hits += track_hits(g.t0g + slot, positions)
    groups.append(g)

    # THREE LIVE HITS IN ONE CELL: A MUON AND TWO LATER HITS IN ITS LAYER-2 CELL
    g = Group("cell", t0g + 320, config(threshold=4, chi2_cut=1024))
    g.peak(0, 2, 36, 4)
    muon = track_hits(g.t0g, line(36 * 1024 + 300, 0.2))
    g.hits += muon
    own = [h for h in muon if h.layer == 2][0]
    assert 2 <= own.fine <= 29
    for late, fine in ((1, own.fine + 2), (2, own.fine - 2)):
        g.hits.append(Hit(0, 2, own.column, own.stamp + late, fine, start=own.stamp + late + 1))
    groups.append(g)

    # THIRD HIT IN A LAYER, A FULL CELL, A STRAY SCAN WORD
    g = Group("caps", t0g + 384, config(threshold=4, chi2_cut=1024))
    g.peak(1, 2, 44, 4)
    g.hits += track_hits(g.t0g + 1, line(44 * 1024 + 400, 0.2))
    for x in (44900, 44950):
        g.hits += track_hits(g.t0g + 1, [x, None, None, None], wait=3)
    for age in (12, 10, 8, 6):
        g.hits.append(Hit(0, 3, 20, g.t0g - age, 3, start=g.t0g - age + 2))
    g.stray = 1
    groups.append(g)

    # TWO HITS OF ONE CELL IN CONSECUTIVE CYCLES, THE SECOND ONE TURNED AWAY
    g = Group("forward", t0g + 416, config(threshold=4))
    for age in (20, 18):
        g.hits.append(Hit(0, 3, 50, g.t0g - age, 5, start=g.t0g - age + 2))
    for layer in range(3):
        g.hits.append(Hit(0, layer, 10, g.t0g - 12, 7, start=g.t0g - 10))
    g.hits.append(Hit(0, 3, 50, g.t0g - 12, 9, start=g.t0g - 10))
    g.hits.append(Hit(0, 3, 50, g.t0g - 11, 11, start=g.t0g - 9))
    groups.append(g)

    # RESET WHILE THE LANES ARE BUSY, FIRST HIT IN THE FIRST CYCLE AFTER IT
    g = Group("cut", t0g + 448, config(threshold=4))
    for slot in range(2):
        for rank, b in enumerate((8 + 24 * slot, 20 + 24 * slot)):
            g.peak(slot, 2, b, 4)
            g.hits += track_hits(g.t0g + slot, line(1024 * b + 500, 0.25))
    g.check = False
    groups.append(g)
    g = Group("after", t0g + 448 + 36, config(threshold=4, chi2_cut=1024))
    g.peak(1, 2, 20, 4)
    g.hits += track_hits(g.t0g + 1, [20661, 20740, 20850, 20899])
    g.reset_release = min(hit.start for hit in g.hits) + 6
    groups.append(g)

    # RANDOM PLANES, TRACKS AND NOISE
    rng = np.random.RandomState(20262)
    t0g += 576
    for index in range(24):
        g = Group(f"random{index}", t0g, config(threshold=int(rng.randint(1, 5)),
                                               chi2_cut=int(rng.choice([64, 256, 4096])),
                                               prune_tol=int(rng.choice([16, 48, 300]))))
        used = set()
        for slot in range(2):
            for _ in range(rng.randint(0, 12)):
                g.peak(slot, int(rng.randint(4)), int(rng.randint(64)), int(rng.randint(1, 5)))
            for _ in range(rng.randint(0, 4)):
                tan = float(rng.uniform(-0.95, 0.95))
                x_ref = int(rng.randint(2048, 62 * 1024))
                positions = line(x_ref, tan)
                if rng.rand() < 0.3:
                    positions[int(rng.randint(4))] = None
                hits = [h for h in track_hits(t0g + slot, positions, wait=int(rng.randint(1, 6)))
                        if (h.layer, h.column) not in used]
                used.update((h.layer, h.column) for h in hits)
                g.hits += hits
                slope = min(3, int((tan + 1) * 2))
                for ds in (0, int(rng.choice([-1, 0, 1]))):
                    if 0 <= slope + ds < 4:
                        g.peak(slot, slope + ds, x_ref // 1024, 4)
        # noise, some of it in cells that already hold a hit, some too late for a deadline
        for _ in range(rng.randint(0, 24)):
            if used and rng.rand() < 0.4:
                layer, column = sorted(used)[int(rng.randint(len(used)))]
            else:
                layer, column = int(rng.randint(4)), int(rng.randint(64))
            used.add((layer, column))
            stamp = t0g + int(rng.randint(-4, 18))
            g.hits.append(Hit(0, layer, column, stamp, int(rng.randint(32)), start=stamp + int(rng.randint(1, 25))))
        groups.append(g)
        t0g += 64

    # TWO HITS HELD IN A CELL ACROSS THE WRAP OF THE CROSSING COUNT
    held = Group("held", t0g, config(threshold=4))
    for late, fine in ((2, 5), (4, 9)):
        held.hits.append(Hit(0, 2, 40, t0g + late, fine, start=t0g + late + 1))
    groups.append(held)
    wrap = Group("wrap", t0g + 4096 - 8, config(threshold=4))
    wrap.peak(0, 2, 40, 4)
    wrap.hits += track_hits(wrap.t0g, line(40986, 0.1))
    groups.append(wrap)

    cycles = drive_cycles(groups)

    # The held hits, read with 12-bit stamps, would come before the track's own hit in layer 2.
    aliases = [Hit(0, h.layer, h.column, h.stamp + 4096, h.fine, start=h.start + 4096) for h in held.hits]
    cycles.update((id(alias), cycles[id(h)]) for alias, h in zip(aliases, held.hits))
    if summary(wrap.expected(wrap.hits + aliases, cycles)) == summary(wrap.expected(wrap.hits, cycles)):
        sys.exit("group wrap: the held hits would not change its result")

    with open(args.out, "w") as out:
        for group in groups:
            group.write(out, cycles)


if __name__ == "__main__":
    main()
