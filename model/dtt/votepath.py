"""Pair stage and hit store of one superlayer's vote generator, and the word mask of a step."""

from collections import Counter, namedtuple

from . import projection

DL_OFFSET = 20
LIVE_OFFSET = 20
REL_BX = 6
N_GROUP = 9                 # slot groups a job can touch

VoteWord = namedtuple("VoteWord", "cycle way addr turn t0g pg layer mask port")


def release_cycle(start):
    return 2 * (start + REL_BX)


def window(hit):
    """Crossings the hit may vote for by its own start: [max(T - 15, m), T], m the first even
    crossing whose deadline is not before S."""
    first = max(hit.stamp - 15, (hit.start - DL_OFFSET + 1) & ~1)
    return set(range(first, hit.stamp + 1))


def way_of(t0g, pg, layer):
    group = (t0g >> 1) & 31
    high = pg >> 1
    return 8 * ((high + group) % 2) + ((4 * (pg & 1) + layer + 2 * group + 3 * high) % 8)


def address_of(t0g, pg):
    return (((t0g >> 1) & 31) << 1) | (pg >> 2)


def word_mask(fields, column, t0g, pg, kmask_of):
    """64-bit word of one (group, position group): bit 32 i + 8 s + p."""
    mask = 0
    for i in range(2):
        k = kmask_of(t0g + i)
        if k is None:
            continue
        for p, (lo, hi) in enumerate(projection.ranges_at(fields, k)):
            s = p & 3
            for b in range(max(column + lo, 8 * pg), min(column + hi, 8 * pg + 7) + 1):
                mask |= 1 << (32 * i + 8 * s + (b - 8 * pg))
    return mask


class Job:
    """The crossings that one hit still has to vote, by slot group."""

    def __init__(self, hit, crossings, entry_fields):
        self.hit = hit
        self.fields = entry_fields
        self.base = (hit.stamp - 15) & ~1
        self.crossings = crossings
        self.pending = [any(t in crossings for t in (self.base + 2 * g, self.base + 2 * g + 1))
                        for g in range(N_GROUP)]
        low = max(hit.column - 1, 0) >> 3
        high = min(hit.column + 1, 63) >> 3
        self.pgs = [low] if low == high else [low, high]

    def kmask_of(self, t0):
        return self.hit.stamp - t0 if t0 in self.crossings else None


class VotePath:
    """Pair stage and hit store of superlayer sl, in release order. The vote path that builds the
    words from them is TablePath."""

    def __init__(self, sl, table=None):
        self.sl = sl
        self.table = table
        self.counters = Counter()
        self.hits = []
        self.words = []
        self.jobs = []                # (write cycle, table place, hit, kind, crossings)
        self.releases = []            # (cycle, hit)
        self.pairs = []

    def fields(self, hit):
        if self.table is None:
            return projection.unpacked(hit.layer, hit.fine)
        return projection.unpack(self.table((hit.layer << 5) | hit.fine))

    # PAIRING AND STORE, at the cycle the hit leaves the pairing stage

    def pair(self, hit):
        cells = self.cells
        partners = []
        for layer in range(4):
            if layer == hit.layer:
                continue
            for column in (hit.column - 1, hit.column, hit.column + 1):
                if not 0 <= column < 64:
                    continue
                for age, other in enumerate(cells.get((layer, column), [])):
                    if hit.start <= other.stamp + LIVE_OFFSET and abs(other.stamp - hit.stamp) <= 15:
                        partners.append((layer, column % 4, age, other))

        own_window = window(hit)
        own = set()
        widenings = []
        for layer, residue, age, other in sorted(partners, key=lambda p: p[:3]):
            self.counters["pairs"] += 1
            self.pairs.append((other, hit))
            joint = set(range(max(other.stamp, hit.stamp) - 15, min(other.stamp, hit.stamp) + 1))
            allowed = joint & self.windows[id(other)] & own_window
            late = len(joint) - len(allowed)
            self.counters["late_pair_votes"] += late
            self.counters["late_pairs"] += late > 0
            own |= allowed
            new = allowed - self.voted[id(other)]
            self.voted[id(other)] |= allowed
            if new:
                widenings.append((other, new))

        places = cells.setdefault((hit.layer, hit.column), [])
        live = [other for other in places if hit.start <= other.stamp + LIVE_OFFSET]
        if len(live) >= 2:
            self.counters["store_overflow"] += 1
        else:
            places[:] = live + [hit]
        self.windows[id(hit)] = own_window
        self.voted[id(hit)] = set(own)
        return own, widenings, bool(partners)
