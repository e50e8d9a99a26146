"""Pair rule, hit store and vote masks of one superlayer, without cycles."""

from collections import Counter, defaultdict, namedtuple

import numpy as np

from . import projection
from .geometry import (LIVE_OFFSET, N_BIN, N_SLOPE, ISSUE_CYCLES, address_of, deadline, group_of,
                       group_start, release_cycle, turn_of, way_of, word_bit)


class PairVotes:
    """Every allowed pair vote of one superlayer, taking hits in (S, lane) order."""

    def __init__(self, sl):
        self.sl = sl
        self.store = defaultdict(list)
        self.hits = []
        self.pairs = []
        self.counters = Counter()
        self.expansions = []                  # (received hit, voting hit, new k mask)
        self.voted = {}                       # id(hit) -> k mask voted so far

    def receive(self, hit):
        self.hits.append(hit)
        partners = []
        for layer in range(4):
            if layer == hit.layer:
                continue
            for column in (hit.column - 1, hit.column, hit.column + 1):
                for other in self.store.get((layer, column), ()):
                    if hit.start <= other.stamp + LIVE_OFFSET and abs(other.stamp - hit.stamp) <= 15:
                        partners.append(other)

        # store, two places per cell
        places = self.store[(hit.layer, hit.column)]
        live = [other for other in places if hit.start <= other.stamp + LIVE_OFFSET]
        if len(live) >= 2:
            self.counters["store_overflow"] += 1
        else:
            places[:] = live + [hit]

        new_mask = 0
        widened = {}
        for other in partners:
            self.pairs.append((other, hit))
            late_start = max(other.start, hit.start)
            allowed = []
            for t0 in range(max(other.stamp, hit.stamp) - 15, min(other.stamp, hit.stamp) + 1):
                if late_start <= deadline(t0):
                    allowed.append(t0)
                else:
                    self.counters["late_pair_votes"] += 1
            new_mask |= sum(1 << (hit.stamp - t0) for t0 in allowed)
            entry = widened.setdefault(id(other), [other, 0])
            entry[1] |= sum(1 << (other.stamp - t0) for t0 in allowed)

        # the new hit's own job goes before the widenings of its partners
        self._expand(hit, hit, new_mask)
        for other, kmask in widened.values():
            self._expand(hit, other, kmask)

    def _expand(self, source, hit, kmask):
        new = kmask & ~self.voted.get(id(hit), 0)
        if new:
            self.voted[id(hit)] = self.voted.get(id(hit), 0) | new
            self.expansions.append((source, hit, new))


def late_pairs(pairs):
    """Pairs with at least one crossing of their range past its deadline."""
    count = 0
    for a, b in pairs:
        earliest = max(a.stamp, b.stamp) - 15
        if max(a.start, b.start) > deadline(earliest):
            count += 1
    return count


def hit_words(hit, kmask):
    """The words of one hit's new k bits as {(t0g, pg): mask}, oldest group first, then pg."""
    fields = projection.unpacked(hit.layer, hit.fine)
    words = {}
    for k in range(15, -1, -1):
        if not kmask >> k & 1:
            continue
        t0 = hit.stamp - k
        t0g = group_start(t0)
        for p, (lo, hi) in enumerate(projection.ranges_at(fields, k)):
            s = p & 3
            for b in range(max(hit.column + lo, 0), min(hit.column + hi, N_BIN - 1) + 1):
                key = (t0g, b >> 3)
                words[key] = words.get(key, 0) | (1 << word_bit(t0 - t0g, s, b & 7))
    return dict(sorted(words.items()))


def planes_of(expansions):
    """{t0: uint8 [slope][bin] layer flags} of every expansion, for checks against the landed words."""
    planes = {}
    for _, hit, kmask in expansions:
        for (t0g, pg), mask in hit_words(hit, kmask).items():
            add_word(planes, t0g, pg, hit.layer, mask)
    return planes


def add_word(planes, t0g, pg, layer, mask):
    flag = 1 << layer
    for slot in range(2):
        part = (mask >> (32 * slot)) & 0xFFFFFFFF
        if not part:
            continue
        plane = planes.get(t0g + slot)
        if plane is None:
            plane = planes[t0g + slot] = np.zeros((N_SLOPE, N_BIN), dtype=np.uint8)
        for s in range(N_SLOPE):
            bits = (part >> (8 * s)) & 0xFF
            p = 0
            while bits:
                if bits & 1:
                    plane[s, 8 * pg + p] |= flag
                bits >>= 1
                p += 1


BoundWord = namedtuple("BoundWord", "cycle way addr turn t0g pg layer mask")


def pair_in_release_order(sl, hits):
    """The pair rule over hits in (S, lane) order, released one per cycle from E(S), and the release
    cycle of every hit by id."""
    pairing = PairVotes(sl)
    released = {}
    cycle = None
    for hit in sorted(hits, key=lambda h: (h.start, h.lane)):
        cycle = release_cycle(hit.start) if cycle is None else max(release_cycle(hit.start), cycle + 1)
        released[id(hit)] = cycle
        pairing.receive(hit)
    return pairing, released


class RuleVotes:
    """Every word of the pair rule lands: hits released one per cycle in (S, lane) order from E(S),
    every word of a job issued six cycles after the release of the hit that made it, and no word
    skipped. Same calls as the vote path, for property checks that must not depend on it."""

    def __init__(self, sl):
        self.sl = sl
        self.counters = Counter()
        self.hits = []
        self.pairs = []

    def run(self, hits):
        pairing, released = pair_in_release_order(self.sl, hits)
        self.hits, self.pairs = pairing.hits, pairing.pairs
        self.counters.update(pairing.counters)
        self.counters["skipped_words"] += 0

        words = []
        for source, hit, kmask in pairing.expansions:
            issue = released[id(source)] + ISSUE_CYCLES
            for (t0g, pg), mask in hit_words(hit, kmask).items():
                group = group_of(t0g)
                words.append(BoundWord(issue, way_of(group, pg, hit.layer), address_of(group, pg), turn_of(t0g),
                                       t0g, pg, hit.layer, mask))
        words.sort(key=lambda w: w.cycle)
        return words
