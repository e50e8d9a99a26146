"""The trigger behind the vote path: planes, peaks, association, fit, ghosts, matching and frames."""

from collections import Counter, defaultdict
from itertools import product

import numpy as np

from . import projection, tablepath
from .fitconst import LAYER_SETS, fit, sat
from .geometry import (BX_MOD, CAND_PER_SLOT, COMB_CAP, GHOST_BEFORE, HITS_PER_LAYER, LAYER_H, N_BIN,
                       N_SLOPE, PRIM_PER_FRAME, SEGMENT_CYCLES, STORE_LIVE, STORE_PLACES, ASSOC_READ_CYCLES,
                       ASSOC_STORE_CYCLES, deadline, group_start, release_cycle,
                       scan_cycle, wire_x)
from .lanes import Receiver
from .pairs import add_word

POPCOUNT = np.array([bin(v).count("1") for v in range(16)], dtype=np.int8)
LATER = ((0, 1), (1, -1), (1, 0), (1, 1))
EARLIER = ((0, -1), (-1, -1), (-1, 0), (-1, 1))


class Config:
    def __init__(self, threshold=4, chi2_cut=256, prune_tol=48, match_window=256, comb_cap=COMB_CAP,
                 assoc_below=1, ghost_after=False, cand_per_slot=CAND_PER_SLOT, hits_per_layer=HITS_PER_LAYER):
        self.threshold = threshold
        self.chi2_cut = chi2_cut
        self.prune_tol = prune_tol
        self.match_window = match_window
        # Studies only: the specification fixes 8 combinations, association of bins b - 1 to b, a
        # ghost window that ends at the segment's own crossing, 2 candidates per slot and 2 kept
        # hits per layer.
        self.comb_cap = comb_cap
        self.assoc_below = assoc_below
        self.ghost_after = ghost_after
        self.cand_per_slot = cand_per_slot
        self.hits_per_layer = hits_per_layer


class Candidate:
    __slots__ = ("t0", "rank", "bin", "slope", "span", "count")

    def __init__(self, t0, rank, b, s, span, count):
        self.t0, self.rank, self.bin, self.slope, self.span, self.count = t0, rank, b, s, span, count

    def index(self):
        """Order of the candidate in its group: slot 0 rank 0 and 1, then slot 1."""
        return 2 * (self.t0 - group_start(self.t0)) + self.rank

    def result_cycle(self):
        """Unwrapped cycle in which the segment finder delivers its result."""
        return scan_cycle(group_start(self.t0)) + SEGMENT_CYCLES + self.index()

    def __repr__(self):
        return f"Candidate(t0={self.t0} rank={self.rank} b={self.bin} s={self.slope} span={self.span})"


class Segment:
    __slots__ = ("sl", "t0", "rank", "hits", "x_ref", "tan", "chi2", "ids", "members", "set_index")

    def __init__(self, sl, t0, rank, hits, x_ref, tan, chi2, ids, members, set_index):
        self.sl, self.t0, self.rank, self.hits = sl, t0, rank, hits
        self.x_ref, self.tan, self.chi2 = x_ref, tan, chi2
        self.ids, self.members, self.set_index = ids, members, set_index

    def __repr__(self):
        return (f"Segment(sl={self.sl} t0={self.t0} rank={self.rank} hits={self.hits} x={self.x_ref} "
                f"tan={self.tan} chi2={self.chi2})")


class Primitive:
    __slots__ = ("t0", "sl_mask", "hits", "position", "tan", "chi2", "segments", "order")

    def __init__(self, t0, sl_mask, hits, position, tan, chi2, segments, order):
        self.t0, self.sl_mask, self.hits, self.position = t0, sl_mask, hits, position
        self.tan, self.chi2, self.segments, self.order = tan, chi2, segments, order

    def bits(self):
        return ((self.sl_mask << 38) | ((self.hits - 1) << 35) | (self.position << 19)
                | ((self.tan & 0x7FF) << 8) | min(self.chi2 >> 4, 255))

    def __repr__(self):
        return (f"Primitive(t0={self.t0} sl={self.sl_mask:02b} hits={self.hits} x={self.position} "
                f"tan={self.tan} chi2={self.chi2})")


def frame_bits(t0, primitives):
    valid = 0
    value = 0
    for index, prim in enumerate(primitives):
        valid |= 1 << index
        value |= prim.bits() << (40 * (1 - index))
    return ((t0 % BX_MOD) << 84) | (valid << 82) | value


# PLANES

def build_planes(words):
    """{t0: uint8 [slope][bin] layer flags} from the vote words that land."""
    planes = {}
    for word in words:
        add_word(planes, word.t0g, word.pg, word.layer, word.mask)
    return planes


# PEAKS

def find_peaks(plane_counts, threshold):
    """Peaks of a (4, 64) count plane as (count, slope, bin), in position order (bin, then slope)."""
    padded = np.zeros((N_SLOPE + 2, N_BIN + 2), dtype=np.int8)
    padded[1:-1, 1:-1] = plane_counts
    centre = padded[1:-1, 1:-1]
    ok = centre >= max(threshold, 1)
    for ds, db in LATER:
        ok &= centre > padded[1 + ds:1 + ds + N_SLOPE, 1 + db:1 + db + N_BIN]
    for ds, db in EARLIER:
        ok &= centre >= padded[1 + ds:1 + ds + N_SLOPE, 1 + db:1 + db + N_BIN]
    peaks = [(int(plane_counts[s, b]), int(s), int(b)) for s, b in zip(*np.nonzero(ok))]
    peaks.sort(key=lambda item: (item[2], item[1]))
    return peaks


def plateau(plane_counts, s, b):
    count = plane_counts[s, b]
    lo = s
    while lo > 0 and plane_counts[lo - 1, b] == count:
        lo -= 1
    hi = s
    while hi < N_SLOPE - 1 and plane_counts[hi + 1, b] == count:
        hi += 1
    return lo, hi


# ASSOCIATION AND FIT

def association_store(hits):
    """The hits that the association store keeps, and how many it turns away. A cell takes its hits
    in release order. A hit with S > DL(T) is not stored, and any other hit is stored unless every
    place of its cell holds a hit A with S - T_A <= STORE_LIVE."""
    kept = []
    dropped = 0
    cells = defaultdict(list)
    for hit in hits:
        if hit.start > deadline(hit.stamp):
            continue
        cell = cells[(hit.layer, hit.column)]
        if sum(hit.start - other.stamp <= STORE_LIVE for other in cell) >= STORE_PLACES:
            dropped += 1
            continue
        cell.append(hit)
        kept.append(hit)
    return kept, dropped


def option_x(hit, k, lr):
    d = 32 * k + hit.fine
    return wire_x(hit.layer, hit.column) + (d if lr else -d)


def associate(candidate, hits_by_stamp, below=1, keep=HITS_PER_LAYER):
    """Per layer, the kept hits and their options [(x, hit, lr)] in option order. A hit whose range
    reaches any bin from b - below to b is associated."""
    t0, b = candidate.t0, candidate.bin
    span_lo, span_hi = candidate.span
    per_layer = defaultdict(list)
    for k in range(16):
        for hit in hits_by_stamp.get(t0 + k, ()):
            if hit.start > deadline(t0):
                continue
            ranges = projection.ranges_at(projection.unpacked(hit.layer, hit.fine), k)
            choices = []
            for lr in range(2):
                for s in range(span_lo, span_hi + 1):
                    lo, hi = ranges[4 * lr + s]
                    if hit.column + lo <= b and b - below <= hit.column + hi:
                        choices.append(lr)
                        break
            if choices:
                per_layer[hit.layer].append((hit, k, choices))
    options = {}
    for layer, entries in per_layer.items():
        entries.sort(key=lambda e: (e[0].stamp, e[0].fine, e[0].column))
        options[layer] = [(option_x(hit, k, lr), hit, lr) for hit, k, choices in entries[:keep]
                          for lr in choices]
    return options


def compatible(x1, l1, x2, l2, span, tol):
    n = l2 - l1
    twice = 2 * (x2 - x1)
    return (span[0] - 2) * LAYER_H * n - 2 * tol <= twice <= (span[1] - 1) * LAYER_H * n + 2 * tol


def combinations(options, span, tol):
    """Every combination in the fixed order, as (set index, options per layer)."""
    result = []
    for set_index, layers in enumerate(LAYER_SETS):
        if not all(options.get(l) for l in layers):
            continue
        for choice in product(*(options[l] for l in layers)):
            good = True
            for i in range(len(layers)):
                for j in range(i + 1, len(layers)):
                    if not compatible(choice[i][0], layers[i], choice[j][0], layers[j], span, tol):
                        good = False
                        break
                if not good:
                    break
            if good:
                result.append((set_index, dict(zip(layers, choice))))
    return result


# MODEL

class TriggerModel:
    def __init__(self, config=None, vote_path=tablepath.TablePath, land=tablepath.land):
        self.config = config or Config()
        self.vote_path = vote_path
        self.land = land
        self.receiver = Receiver()
        self.votes = [None, None]             # the vote path of each superlayer
        self.words = [[], []]                 # vote words in handover order
        self.landed = [[], []]
        self.drops = [Counter(), Counter()]
        self.planes = [{}, {}]
        self.counters = Counter()
        self.stats = defaultdict(list)
        self.segments = [[], []]
        self.ghosts = []
        self.candidates = [[], []]

    # ENTRY POINTS

    def run_lines(self, first, lines):
        """Lane words in, frames out. first is the unwrapped count of the first line."""
        hits = self.receiver.run(first, lines)
        return self.run_hits(hits, first, first + len(lines))

    def run_hits(self, hits, first, end):
        """Hits with S set; returns {t0: frame bits} for t0 in [first, end)."""
        for sl in range(2):
            ordered = sorted((h for h in hits if h.sl == sl), key=lambda h: (h.start, h.lane))
            path = self.vote_path(sl)
            self.votes[sl] = path
            self.words[sl] = path.run(ordered)
            self.landed[sl], self.drops[sl] = self.land(self.words[sl])
            self.planes[sl] = build_planes(self.landed[sl])
            for name in ("late_pair_votes", "store_overflow", "skipped_words"):
                self.counters[f"{name}_sl{sl}"] = path.counters[name]
            self.counters[f"way_drops_sl{sl}"] = sum(self.drops[sl].values())
            self._segments(sl, first - GHOST_BEFORE, end)
        for sl in range(2):
            self._ghosts(sl)
        return self._frames(first, end)

    # PEAKS, CANDIDATES, SEGMENTS

    def _segments(self, sl, first, end):
        kept, dropped = association_store(self.votes[sl].hits)
        self.counters[f"assoc_store_drops_sl{sl}"] = dropped
        # Vote paths without a release record release every hit at E(S).
        released = {id(hit): release_cycle(hit.start) for hit in self.votes[sl].hits}
        released.update((id(hit), cycle) for cycle, hit in getattr(self.votes[sl], "releases", ()))
        hits_by_stamp = defaultdict(list)
        for hit in kept:
            hits_by_stamp[hit.stamp].append((released[id(hit)], hit))
        planes = self.planes[sl]
        for t0 in sorted(planes):
            if not first <= t0 < end:
                continue
            counts = POPCOUNT[planes[t0]]
            peaks = find_peaks(counts, self.config.threshold)
            cap = self.config.cand_per_slot
            if len(peaks) > cap:
                self.counters[f"extra_peaks_sl{sl}"] += len(peaks) - cap
            self.stats["candidates_per_slot"].append(min(len(peaks), cap))
            for rank, (count, s, b) in enumerate(peaks[:cap]):
                candidate = Candidate(t0, rank, b, s, plateau(counts, s, b), count)
                self.candidates[sl].append(candidate)
                # A candidate sees the hits that reach the store before it reads it: a hit leaves
                # the vote generator 4 cycles after its release and is written 3 cycles later, and
                # candidate idx reads the store in cycle s + 10 + idx.
                idx = 2 * (t0 & 1) + rank
                last_release = scan_cycle(group_start(t0)) + ASSOC_READ_CYCLES + idx - ASSOC_STORE_CYCLES
                seen = {t0 + k: [hit for cycle, hit in hits_by_stamp.get(t0 + k, ()) if cycle <= last_release]
                        for k in range(16)}
                segment = self._fit_candidate(sl, candidate, seen)
                if segment is not None:
                    self.segments[sl].append(segment)

    def _fit_candidate(self, sl, candidate, hits_by_stamp):
        options = associate(candidate, hits_by_stamp, self.config.assoc_below, self.config.hits_per_layer)
        combos = combinations(options, candidate.span, self.config.prune_tol)
        self.stats["combinations_per_candidate"].append(len(combos))
        cap = self.config.comb_cap
        if len(combos) > cap:
            self.counters[f"combination_overflow_sl{sl}"] += len(combos) - cap
            self.counters[f"overflow_candidates_sl{sl}"] += 1
        best = None
        for order, (set_index, chosen) in enumerate(combos[:cap]):
            x = [chosen[l][0] if l in chosen else 0 for l in range(4)]
            x_ref, tan, chi2 = fit(set_index, x)
            if chi2 > self.config.chi2_cut:
                continue
            key = (-len(chosen), chi2, order)
            if best is None or key < best[0]:
                best = (key, set_index, chosen, x_ref, tan, chi2)
        if best is None:
            return None
        _, set_index, chosen, x_ref, tan, chi2 = best
        ids = [chosen[l][1].key() if l in chosen else None for l in range(4)]
        members = {l: chosen[l][1] for l in chosen}
        return Segment(sl, candidate.t0, candidate.rank, len(chosen), x_ref, tan, chi2, ids, members, set_index)

    # GHOSTS

    def _ghosts(self, sl):
        segments = sorted(self.segments[sl], key=lambda seg: (seg.t0, seg.rank))
        kept = []
        for x in segments:
            window_end = group_start(x.t0) + 1 if self.config.ghost_after else x.t0
            dropped = False
            for y in segments:
                if y is x or not x.t0 - GHOST_BEFORE <= y.t0 <= window_end:
                    continue
                shared = sum(1 for a, b in zip(x.ids, y.ids) if a is not None and a == b)
                if shared < 3:
                    continue
                if (y.hits, -y.chi2, -y.t0, -y.rank) > (x.hits, -x.chi2, -x.t0, -x.rank):
                    dropped = True
                    break
            if dropped:
                self.counters[f"ghosts_dropped_sl{sl}"] += 1
                self.ghosts.append(x)
            else:
                kept.append(x)
        self.segments[sl] = kept

    # MATCHING, RANKING, FRAMES

    def _frames(self, first, end):
        by_t0 = [defaultdict(list), defaultdict(list)]
        for sl in range(2):
            for seg in self.segments[sl]:
                by_t0[sl][seg.t0].append(seg)
        frames = {}
        self.primitives = {}
        for t0 in range(first, end):
            prims = self.match(t0, sorted(by_t0[0].get(t0, []), key=lambda s: s.rank),
                               sorted(by_t0[1].get(t0, []), key=lambda s: s.rank))
            sent = prims[:PRIM_PER_FRAME]
            self.counters["primitives_not_sent"] += len(prims) - len(sent)
            self.primitives[t0] = sent
            frames[t0] = frame_bits(t0, sent)
        return frames

    def match(self, t0, seg0, seg1):
        window = self.config.match_window
        used = set()
        prims = []
        for a in seg0:
            partner = None
            for j, b in enumerate(seg1):
                if j in used:
                    continue
                diff = b.x_ref - a.x_ref
                pred = ((a.tan + b.tan) * 5730) >> 10
                if abs(diff - pred) <= window:
                    partner = j
                    break
            if partner is None:
                prims.append(Primitive(t0, 0b01, a.hits, a.x_ref, a.tan, a.chi2, (a, None), (1, a.rank, 0)))
            else:
                used.add(partner)
                b = seg1[partner]
                diff = b.x_ref - a.x_ref
                tan = sat((diff * 5856 + (1 << 15)) >> 16, -1024, 1023)
                prims.append(Primitive(t0, 0b11, a.hits + b.hits, (a.x_ref + b.x_ref) >> 1, tan,
                                       max(a.chi2, b.chi2), (a, b), (0, a.rank, b.rank)))
        for j, b in enumerate(seg1):
            if j not in used:
                prims.append(Primitive(t0, 0b10, b.hits, b.x_ref, b.tan, b.chi2, (None, b), (2, 0, b.rank)))
        prims.sort(key=lambda p: (-p.hits, p.chi2, p.order))
        return prims

    # SUMMARY

    def counter_summary(self):
        summary = Counter(self.counters)
        for name, per_lane in self.receiver.errors.items():
            summary[f"link_{name}"] = sum(per_lane)
        summary["ecc_uncorrectable"] += 0
        summary["primitives_not_ready"] += 0
        return summary


def empty_frame(t0):
    return frame_bits(t0, [])
