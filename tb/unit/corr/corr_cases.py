#!/usr/bin/env python3
import argparse
import itertools
import random
from pathlib import Path

OPEN_BX = 39        # group G takes segments from bx = 4G + 39
ZSEP = 5730
ZSEP_TAN = 5856


class Segment:
    def __init__(self, sl, t0, rank, hits, x_ref, tan, chi2, ids, slot=None):
        self.sl = sl
        self.t0 = t0
        self.rank = rank
        self.hits = hits
        self.x_ref = x_ref
        self.tan = tan
        self.chi2 = chi2
        self.ids = ids          # four (column, stamp mod 64, fine) or None
        self.slot = slot        # arrival cycle within the group window, or an absolute cycle
        self.cycle = None
        self.accepted = True
        self.lost = False
        self.dropped = False


class IdPool:
    """Hands out hit identities that no other segment uses."""

    def __init__(self):
        self.count = 0

    def fresh(self):
        self.count += 1
        n = self.count
        return ((n * 7) % 64, (n // 64) % 64, n % 32)

    def layers(self, hits, missing=3):
        ids = [self.fresh() for _ in range(4)]
        if hits == 3:
            ids[missing] = None
        return ids


# A missing hit carries filler bits with valid clear. Each layer has its own
# filler, so two segments missing the same layer carry equal words there.
FILLER = (0x1FFFF, 0x05A5A, 0x1A5A5, 0x00000)


def encode_id(hit, layer):
    if hit is None:
        return FILLER[layer]
    column, stamp, fine = hit
    return (1 << 17) | (column << 11) | (stamp << 5) | fine


def shared(a, b):
    return sum(1 for x, y in zip(a.ids, b.ids) if x is not None and x == y)


def better(y, x):
    if y.hits != x.hits:
        return y.hits > x.hits
    if y.chi2 != x.chi2:
        return y.chi2 < x.chi2
    if y.t0 != x.t0:
        return y.t0 < x.t0
    return y.rank < x.rank


def ghosts(segments):
    live = [s for s in segments if s.accepted]
    for x in live:
        end = (x.t0 // 4) * 4 + 3
        for y in live:
            if y is x or y.sl != x.sl:
                continue
            if x.t0 - 16 <= y.t0 <= end and shared(x, y) >= 3 and better(y, x):
                x.dropped = True
                break


def saturate(value, low, high):
    return max(low, min(high, value))


def chi2_field(chi2):
    return min(chi2 >> 4, 255)


def primitive(sl_mask, hits, position, tan, chi2):
    return (sl_mask << 38) | ((hits - 1) << 35) | (position << 19) | ((tan & 0x7FF) << 8) | chi2_field(chi2)


def crossing_frame(t0, segments, window):
    a_list = sorted([s for s in segments if s.sl == 0], key=lambda s: s.rank)
    b_list = sorted([s for s in segments if s.sl == 1], key=lambda s: s.rank)
    taken = set()
    prims = []
    for a in a_list:
        partner = None
        for b in b_list:
            if b.rank in taken:
                continue
            diff = b.x_ref - a.x_ref
            pred = ((a.tan + b.tan) * ZSEP) >> 10
            if abs(diff - pred) <= window:
                partner = b
                break
        if partner is None:
            prims.append(((-a.hits, a.chi2, 1, a.rank, 0),
                          primitive(1, a.hits, a.x_ref, a.tan, a.chi2)))
            continue
        b = partner
        taken.add(b.rank)
        diff = b.x_ref - a.x_ref
        tan = saturate((diff * ZSEP_TAN + 32768) >> 16, -1024, 1023)
        chi2 = max(a.chi2, b.chi2)
        prims.append(((-(a.hits + b.hits), chi2, 0, a.rank, b.rank),
                      primitive(3, a.hits + b.hits, (a.x_ref + b.x_ref) >> 1, tan, chi2)))
    for b in b_list:
        if b.rank not in taken:
            prims.append(((-b.hits, b.chi2, 2, 0, b.rank),
                          primitive(2, b.hits, b.x_ref, b.tan, b.chi2)))
    prims.sort()
    best = [p for _, p in prims[:2]]
    valid = (1 if len(best) > 0 else 0) | (2 if len(best) > 1 else 0)
    p0 = best[0] if len(best) > 0 else 0
    p1 = best[1] if len(best) > 1 else 0
    matches = len(a_list) + len(b_list) - len(prims)
    return ((t0 % 4096) << 84) | (valid << 82) | (p0 << 40) | p1, matches, max(0, len(prims) - 2)


# Crossings are absolute here and wrap to 12 bits only in the case file.
class Case:
    def __init__(self, name, start_bx=0, window=40, shuffle=None):
        self.name = name
        self.shuffle = shuffle  # random arrival order inside the window
        self.start_bx = start_bx
        self.window = window
        self.segments = []
        self.injects = []       # (cycle, value)
        self.resets = []        # (cycle, length)
        self.jumps = []         # (cycle, crossings added to bx)
        self.ids = IdPool()

    def cycle_of(self, crossing, phase):
        return 2 * (crossing - self.start_bx) + phase

    def add(self, sl, t0, rank=0, hits=4, x_ref=20000, tan=0, chi2=100, ids=None, slot=None):
        if ids is None:
            ids = self.ids.layers(hits)
        seg = Segment(sl, t0, rank, hits, x_ref, tan, chi2, ids, slot)
        self.segments.append(seg)
        return seg

    def schedule(self):
        """Give every segment a free arrival cycle inside its group window."""
        busy = set()
        for seg in sorted(self.segments, key=lambda s: (s.slot is None, s.t0, s.rank)):
            if seg.slot is not None and seg.slot >= 8:
                seg.cycle = seg.slot
            else:
                group = seg.t0 // 4
                first = self.cycle_of(4 * group + OPEN_BX, 0)
                offsets = [seg.slot] if seg.slot is not None else list(range(8))
                if self.shuffle is not None and seg.slot is None:
                    self.shuffle.shuffle(offsets)
                for k in offsets:
                    if (seg.sl, first + k) not in busy:
                        seg.cycle = first + k
                        break
                assert seg.cycle is not None, "group window full"
            busy.add((seg.sl, seg.cycle))
            group = seg.t0 // 4
            first = self.cycle_of(4 * group + OPEN_BX, 0)
            seg.accepted = first <= seg.cycle < first + 8
            # a reset clears every segment taken before it ends
            for start, length in self.resets:
                if seg.cycle < start + length:
                    seg.accepted = False

    def write(self, path, first, last):
        self.schedule()
        ghosts(self.segments)
        for cycle, value in self.injects:
            later = sorted((s for s in self.segments if s.accepted and s.cycle >= cycle),
                           key=lambda s: (s.cycle, s.sl))
            if later and value & 2:
                later[0].lost = True
        counts = {"match": 0, "beyond": 0, "ghost": 0, "late": 0, "early": 0,
                  "corrected": 0, "uncorrectable": 0}
        for cycle, value in self.injects:
            later = [s for s in self.segments if s.accepted and s.cycle >= cycle]
            if later:
                counts["uncorrectable" if value & 2 else "corrected"] += 1
        lines = [f"start {self.start_bx}", f"window {self.window}", f"range {first % 4096} {last - first + 1}"]
        for cycle, value in self.injects:
            lines.append(f"inject {cycle} {value}")
        for cycle, length in self.resets:
            lines.append(f"reset {cycle} {length}")
        for cycle, offset in self.jumps:
            lines.append(f"jump {cycle} {offset}")
        for seg in sorted(self.segments, key=lambda s: (s.cycle, s.sl)):
            ids = " ".join(f"{encode_id(h, layer):05x}" for layer, h in enumerate(seg.ids))
            lines.append(f"seg {seg.cycle} {seg.sl} {seg.t0 % 4096} {seg.rank} {seg.hits} {seg.x_ref} "
                         f"{seg.tan & 0x7FF} {seg.chi2} {ids}")
            if any(seg.cycle < start + length for start, length in self.resets):
                continue
            if not seg.accepted:
                group = seg.t0 // 4
                if seg.cycle < self.cycle_of(4 * group + OPEN_BX, 0):
                    counts["early"] += 1
                else:
                    counts["late"] += 1
        for t0 in range(first, last + 1):
            here = [s for s in self.segments if s.accepted and s.t0 == t0]
            ghost_ranks = {s.rank for s in here if s.dropped}
            counts["ghost"] += len(ghost_ranks)
            kept = [s for s in here if not s.dropped and not s.lost]
            frame, matches, beyond = crossing_frame(t0, kept, self.window)
            counts["match"] += matches
            counts["beyond"] += beyond
            if frame != (t0 % 4096) << 84:
                lines.append(f"frame {t0 % 4096} {frame:024x}")
        for name, value in counts.items():
            lines.append(f"count {name} {value}")
        Path(path).write_text("\n".join(lines) + "\n")


# DIRECTED CASES

def ghost_case():
    case = Case("ghost", start_bx=0)
    base = 100
    for slot in range(4):
        # later in the same group and better: dropped
        t = base + 4 * (8 * slot)
        x = case.add(0, t + slot, hits=3, chi2=50)
        case.add(0, t + 3, rank=1, hits=4, chi2=80, ids=[x.ids[0], x.ids[1], x.ids[2], case.ids.fresh()])
        # earlier in the same group and worse: the earlier one is dropped
        y = case.add(1, t + slot, hits=4, chi2=60)
        if slot > 0:
            case.add(1, t, rank=1, hits=4, chi2=61, ids=[y.ids[0], y.ids[1], case.ids.fresh(), y.ids[3]])
        # a better segment 16 crossings earlier drops it, one 17 earlier does not
        u = case.add(0, t + 20 + slot, hits=4, chi2=200)
        case.add(0, t + 4 + slot, hits=4, chi2=100, ids=[u.ids[0], case.ids.fresh(), u.ids[2], u.ids[3]])
        v = case.add(1, t + 21 + slot, hits=4, chi2=200)
        case.add(1, t + 4 + slot, rank=1, hits=4, chi2=100, ids=[v.ids[0], v.ids[1], v.ids[2], case.ids.fresh()])
        # next group and better: outside the window
        w = case.add(0, t + 8 + slot, rank=1, hits=3, chi2=500)
        case.add(0, t + 12 + slot, rank=1, hits=4, chi2=10, ids=[w.ids[0], w.ids[1], w.ids[2], case.ids.fresh()])

    # pairs around the bank shift, with the arrival cycle in the group window
    # given: the last arrival of a group and the first of the next, where the
    # better earlier one drops the later one and the better later one does not
    # touch the earlier one
    y = case.add(0, 243, hits=4, chi2=50, slot=7)
    case.add(0, 244, hits=4, chi2=60, ids=[y.ids[0], y.ids[1], y.ids[2], case.ids.fresh()], slot=0)
    y = case.add(1, 251, hits=4, chi2=60, slot=7)
    case.add(1, 252, hits=4, chi2=50, ids=[case.ids.fresh(), y.ids[1], y.ids[2], y.ids[3]], slot=0)
    # the last two arrivals of one group, the later one better
    y = case.add(0, 257, hits=3, chi2=90, slot=6)
    case.add(0, 258, hits=4, chi2=90, ids=[y.ids[0], y.ids[1], y.ids[2], case.ids.fresh()], slot=7)
    # four groups apart, 16 crossings (dropped) and 17 crossings (kept), with
    # the later segment first in its group
    y = case.add(0, 267, hits=4, chi2=10, slot=7)
    case.add(0, 283, hits=4, chi2=20, ids=[y.ids[0], case.ids.fresh(), y.ids[2], y.ids[3]], slot=0)
    y = case.add(1, 265, hits=4, chi2=10, slot=7)
    case.add(1, 282, hits=4, chi2=20, ids=[y.ids[0], y.ids[1], case.ids.fresh(), y.ids[3]], slot=0)

    # ties: equal hits and chi2, earlier crossing wins, then rank 0
    t = 300
    p = case.add(0, t + 1, hits=4, chi2=77)
    case.add(0, t + 2, hits=4, chi2=77, ids=list(p.ids))
    q = case.add(1, t + 1, rank=1, hits=4, chi2=77)
    case.add(1, t + 1, rank=0, hits=4, chi2=77, ids=[q.ids[0], q.ids[1], q.ids[2], case.ids.fresh()])
    # two shared hits only
    r = case.add(0, t + 5, hits=4, chi2=500)
    case.add(0, t + 6, hits=4, chi2=5, ids=[r.ids[0], r.ids[1], case.ids.fresh(), case.ids.fresh()])
    # two shared hits and the same missing layer, once per layer: all kept
    for layer in range(4):
        ids = case.ids.layers(4)
        ids[layer] = None
        other = list(ids)
        other[(layer + 1) % 4] = case.ids.fresh()
        case.add(layer % 2, t + 8 + 2 * layer, hits=3, chi2=300, ids=ids)
        case.add(layer % 2, t + 9 + 2 * layer, hits=3, chi2=30, ids=other)

    # a muon at crossing 4 and a worse ghost at 3 sharing three hits: both kept,
    # the same at 1 and 0: the ghost is dropped
    t = 400
    m = case.add(0, t + 4, hits=4, chi2=20)
    case.add(0, t + 3, hits=3, chi2=40, ids=[m.ids[0], m.ids[1], m.ids[2], None])
    n = case.add(1, t + 1, hits=4, chi2=20)
    case.add(1, t + 0, hits=3, chi2=40, ids=[n.ids[0], None, n.ids[2], n.ids[3]])
    return case, 96, 440


def match_case():
    case = Case("match", start_bx=0, window=40)
    t = 100
    # inside and outside the window, with and without slope
    for k, (tan0, tan1, offset) in enumerate([(0, 0, 40), (0, 0, 41), (0, 0, -40), (0, 0, -41),
                                               (100, 120, 0), (-300, -310, 0)]):
        x0 = 20000
        pred = ((tan0 + tan1) * ZSEP) >> 10
        case.add(0, t + 2 * k, hits=4, x_ref=x0, tan=tan0, chi2=90)
        case.add(1, t + 2 * k, hits=3, x_ref=x0 + pred + offset, tan=tan1, chi2=150)
    # first superlayer-0 segment takes the first superlayer-1 segment that fits
    t = 140
    case.add(0, t, rank=0, hits=4, x_ref=30000, chi2=100)
    case.add(0, t, rank=1, hits=4, x_ref=30010, chi2=120)
    case.add(1, t, rank=0, hits=4, x_ref=30005, chi2=80)
    case.add(1, t, rank=1, hits=3, x_ref=30030, chi2=80)
    # ranking ties: equal hits and chi2, matched first, then superlayer 0, then ranks
    t = 160
    case.add(0, t, rank=0, hits=4, x_ref=10000, chi2=64)
    case.add(0, t, rank=1, hits=4, x_ref=40000, chi2=64)
    case.add(1, t, rank=0, hits=4, x_ref=60000, chi2=64)
    case.add(1, t, rank=1, hits=4, x_ref=50000, chi2=64)
    t = 164
    case.add(0, t, rank=0, hits=3, x_ref=10000, chi2=64)
    case.add(1, t, rank=0, hits=3, x_ref=40000, chi2=64)
    case.add(1, t, rank=1, hits=3, x_ref=50000, chi2=64)
    # saturation of slope, position mean and chi2 field
    t = 170
    case.add(0, t, rank=0, hits=4, x_ref=1000, tan=1023, chi2=65535)
    case.add(1, t, rank=0, hits=4, x_ref=1000 + (2046 * ZSEP >> 10) + 20, tan=1023, chi2=4095)
    t = 172
    case.add(0, t, rank=0, hits=4, x_ref=65535, tan=-1024, chi2=4096)
    case.add(1, t, rank=0, hits=4, x_ref=65535 + (-2048 * ZSEP >> 10) - 20, tan=-1024, chi2=15)
    return case, 96, 180


def schedule_case():
    case = Case("schedule", start_bx=0)
    # a late segment, an early segment, single and double buffer errors
    t = 100
    group = t // 4
    case.add(0, t, hits=4, chi2=30)
    late = case.add(1, t + 1, hits=4, chi2=30)
    late.slot = case.cycle_of(4 * group + OPEN_BX + 4, 0)
    early = case.add(0, t + 6, hits=4, chi2=30)
    early.slot = case.cycle_of(4 * group + OPEN_BX, 1)
    t = 120
    case.add(0, t, hits=4, x_ref=12345, chi2=30)
    case.injects.append((case.cycle_of(4 * (t // 4) + OPEN_BX, 0) - 4, 1))
    t = 140
    case.add(1, t + 2, hits=4, x_ref=23456, chi2=30)
    case.injects.append((case.cycle_of(4 * (t // 4) + OPEN_BX, 0) - 4, 2))
    # beyond the best two
    t = 160
    case.add(0, t, rank=0, hits=4, x_ref=10000, chi2=10)
    case.add(0, t, rank=1, hits=3, x_ref=20000, chi2=10)
    case.add(1, t, rank=0, hits=4, x_ref=40000, chi2=10)
    case.add(1, t, rank=1, hits=3, x_ref=50000, chi2=10)
    return case, 96, 180


def counter_case():
    case = Case("counter", start_bx=0)
    # segments and frames before the counter jumps by 2,000 crossings, and
    # frames with the new count after it
    for t in (60, 64):
        case.add(0, t, hits=4, x_ref=11111, chi2=30)
    case.jumps.append((case.cycle_of(150, 0), 2000))
    return case, 2150 + 4 - 46, 2150 + 63


def identity_case():
    case = Case("identity", start_bx=0)
    # a better segment Y and a later X that share two hits, while the third
    # differs from Y's in one identity bit, so both are kept; with no bit
    # flipped X is dropped. X lies 0 to 4 groups after Y, so every bank sees
    # every bit.
    tests = [(age, bit) for age in range(5) for bit in list(range(17)) + [None]]
    t = 100
    while tests:
        for sl, rank in itertools.product(range(2), range(2)):
            if not tests:
                break
            age, bit = tests.pop(0)
            y = case.add(sl, t, rank=rank, hits=4, chi2=50)
            third = y.ids[2]
            if bit is not None:
                value = ((third[0] << 11) | (third[1] << 5) | third[2]) ^ (1 << bit)
                third = (value >> 11, (value >> 5) & 63, value & 31)
            ids = [y.ids[0], y.ids[1], third, case.ids.fresh()]
            case.add(sl, t + (16 if age == 4 else 4 * age + 1), rank=rank, hits=4, chi2=100, ids=ids)
        t += 24
    return case, 96, t


# RANDOM CASE

def random_case(seed, groups, start_bx, name="random"):
    rng = random.Random(seed)
    case = Case(name, start_bx=start_bx, window=rng.choice([20, 60, 200]), shuffle=rng)
    first_group = (start_bx + 8) // 4
    for group in range(first_group, first_group + groups):
        density = rng.choice([0.2, 0.4, 1.0])
        for sl, slot, rank in itertools.product(range(2), range(4), range(2)):
            if rng.random() >= density:
                continue
            t0 = 4 * group + slot
            hits = rng.choice([3, 4, 4])
            ids = case.ids.layers(hits, missing=rng.randrange(4))
            recent = [s for s in case.segments if s.sl == sl and t0 - 20 <= s.t0 <= t0]
            if recent and rng.random() < 0.5:
                # a ghost candidate: three or four hits of a recent segment
                other = rng.choice(recent)
                ids = list(other.ids)
                if rng.random() < 0.5:
                    ids[rng.randrange(4)] = case.ids.fresh()
                hits = sum(1 for h in ids if h is not None)
                if hits < 3:
                    ids = case.ids.layers(4)
                    hits = 4
            tan = rng.randrange(-1024, 1024) if rng.random() < 0.2 else rng.randrange(-300, 300)
            x_ref = rng.randrange(65536)
            partners = [s for s in case.segments if s.sl == 0 and s.t0 == t0]
            if sl == 1 and partners and rng.random() < 0.7:
                a = rng.choice(partners)
                pred = ((a.tan + tan) * ZSEP) >> 10
                x_ref = saturate(a.x_ref + pred + rng.randrange(-2 * case.window, 2 * case.window + 1), 0, 65535)
            case.add(sl, t0, rank=rank, hits=hits, x_ref=x_ref, tan=tan,
                     chi2=rng.choice([10, 10, 300, 4000, rng.randrange(65536)]), ids=ids)
    return case, 4 * first_group, 4 * (first_group + groups) - 1


# TOP-LEVEL CASE
# Frames sent after power-up and after a processing reset, read from the framer's
# event counter at the pins. Lines of the stimulus are counted from crossing
# TOP_IDLE of the run, so the reads can be placed by line before and after the
# count wraps.
TOP_IDLE = 18000
CROSSING_PS = 25000
START_PS = 100000
OSC_EDGE_PS = 3777
OSC_PERIOD_PS = 20001
SCLK_LEAD_PS = 100000
FRAME_MISMATCH = 0x1000 + 184
FRAMES_SENT = 0x1000 + 185
SPAN = 2400
SWEEP_BX = 93                   # the counter trails its events by one sweep, 186 cycles
RESET_COUNT = 3000


def idle_word(count):
    if count & 1:
        return (1 << 10) | (0xD << 6) | ((count >> 6) & 0x3F)
    return (0xD << 6) | (count & 0x3F)


def spi_offset(line):
    """Offset into the crossing of a line that puts every SCLK edge of the access at least 4 ns
    from a control clock edge."""
    start = START_PS + CROSSING_PS * (TOP_IDLE + line)
    phase = (start + SCLK_LEAD_PS - OSC_EDGE_PS) % OSC_PERIOD_PS
    return (5000 - phase) % OSC_PERIOD_PS


def frames_case(folder, first_read, reset_line, second_read, link_reset_line):
    first = (RESET_COUNT - reset_line) % 4096
    sent = f"delta {FRAMES_SENT:x} {SPAN - SWEEP_BX:x} {SPAN + SWEEP_BX:x}"

    def at(line, access):
        return f"at @{line}+{spi_offset(line)} {access}"

    setup = [
        "# Frames sent over 2,400 crossings once the output is enabled, after power-up and after a",
        "# processing reset at front-end count 3,000. No crossing mismatch from the first read on,",
        "# through the processing reset and a right link reset.",
        "write THRESHOLD 4", "write CHI2_CUT 100", "write PRUNE_TOL 30", "write MATCH_WINDOW 100",
        f"idle {TOP_IDLE}",
        f"at @{first_read} status 2 2",
        at(first_read, f"read {FRAMES_SENT:x} 0 0"),
        f"at @{first_read} read {FRAME_MISMATCH:x} 0 0",
        at(first_read + SPAN, sent),
        at(reset_line, "write CONTROL 1"),
        f"at @{second_read} status 2 2",
        at(second_read, f"read {FRAMES_SENT:x} 0 0"),
        at(second_read + SPAN, sent),
        at(link_reset_line, "write CONTROL 2"),
        f"at @{link_reset_line + 1000} delta {FRAME_MISMATCH:x} 0 0",
    ]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "setup.txt").write_text("\n".join(setup) + "\n")

    # Idle words for the first lines, then the testbench's own idle words. The frames
    # around the first read are checked, all empty.
    stim = [f"{(first + n) % 4096:03x} " + " ".join(f"{idle_word(first + n):03x}" for _ in range(16))
            for n in range(16)]
    (folder / "stim.txt").write_text("\n".join(stim) + "\n")
    expect = [f"{(first + n) % 4096:03x} {(first + n - 48) % 4096:03x}" + "0" * 21
              for n in range(first_read - 64, first_read + 64)]
    (folder / "expect.txt").write_text("\n".join(expect) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the correlator cases and their expected frames.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", metavar="FOLDER", help="also write the top-level case frames_sent here")
    args = parser.parse_args()
    if args.top:
        # Status pin 1 rises near line 1,131 after power-up and near line 4,640 after the
        # reset. Each first read follows it closely, because a frame held back at the
        # framer lasts only a few hundred crossings after a reset.
        frames_case(Path(args.top), 1300, 4200, 4700, 7400)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for make in (ghost_case, identity_case, match_case, schedule_case, counter_case):
        case, first, last = make()
        case.write(out / f"corr_{case.name}.txt", first, last)
    case, first, last = random_case(args.seed, 200, 4000)
    case.write(out / "corr_random.txt", first, last)

    # reset in mid-traffic, ending in the first cycle of a group window, where
    # a segment arrives
    case, first, last = random_case(args.seed + 1000, 60, 0, name="reset")
    group = first // 4 + 20
    end = case.cycle_of(4 * group + OPEN_BX, 0)
    case.resets.append((end - 9, 9))
    taken = {(0, 4 * group + 2, 1), (1, 4 * group, 0), (1, 4 * group + 1, 0)}
    case.segments = [s for s in case.segments if (s.sl, s.t0, s.rank) not in taken]
    case.add(0, 4 * group + 2, rank=1, hits=4, x_ref=33333, chi2=33, slot=0)
    # a ghost pair inside the first group after the reset
    ghost = case.add(1, 4 * group, hits=3, chi2=90, slot=1)
    case.add(1, 4 * group + 1, hits=4, chi2=20, ids=[ghost.ids[0], ghost.ids[1], ghost.ids[2], case.ids.fresh()],
             slot=3)
    case.write(out / "corr_reset.txt", 4 * group, last)


if __name__ == "__main__":
    main()
