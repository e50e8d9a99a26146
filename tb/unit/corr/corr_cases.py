#!/usr/bin/env python3
import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from dtt import trigger  # noqa: E402

ARRIVAL = 89        # rank r of crossing T arrives in cycle 2 T + 89 + r
ZSEP = 5730


class Segment:
    def __init__(self, sl, t0, rank, hits, x_ref, tan, chi2, ids, cycle=None):
        self.sl = sl
        self.t0 = t0
        self.rank = rank
        self.hits = hits
        self.x_ref = x_ref
        self.tan = tan
        self.chi2 = chi2
        self.ids = ids          # four (column, stamp mod 64, fine) or None
        self.cycle = cycle      # arrival cycle, the due one when None
        self.accepted = True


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


def saturate(value, low, high):
    return max(low, min(high, value))


# Crossings are absolute here and wrap to 12 bits only in the case file. The
# expected frames come from the model's ghost rule with the window ending at
# the segment's own crossing, its matching and its frame bits.
class Case:
    def __init__(self, name, start_bx=0, window=40):
        self.name = name
        self.start_bx = start_bx
        self.window = window
        self.segments = []
        self.resets = []        # (cycle, length)
        self.jumps = []         # (cycle, crossings added to bx)
        self.absent = []        # crossings whose frame must not be written
        self.ids = IdPool()

    def cycle_of(self, crossing, phase):
        for cycle, offset in self.jumps:
            if crossing >= self.start_bx + cycle // 2 + offset:
                crossing -= offset
        return 2 * (crossing - self.start_bx) + phase

    def due(self, seg):
        cycle = 2 * seg.t0 + ARRIVAL + seg.rank
        return self.cycle_of(cycle // 2, cycle % 2)

    def add(self, sl, t0, rank=0, hits=4, x_ref=20000, tan=0, chi2=100, ids=None, cycle=None):
        if ids is None:
            ids = self.ids.layers(hits)
        seg = Segment(sl, t0, rank, hits, x_ref, tan, chi2, ids, cycle)
        self.segments.append(seg)
        return seg

    def schedule(self):
        busy = set()
        for seg in self.segments:
            if seg.cycle is None:
                seg.cycle = self.due(seg)
            assert (seg.sl, seg.cycle) not in busy, f"two segments in cycle {seg.cycle}"
            busy.add((seg.sl, seg.cycle))
            seg.accepted = seg.cycle == self.due(seg)
            # a reset clears every segment taken before it ends
            for start, length in self.resets:
                if seg.cycle < start + length:
                    seg.accepted = False

    def write(self, path, first, last):
        self.schedule()
        model = trigger.TriggerModel(trigger.Config(match_window=self.window, ghost_after=False))
        for sl in range(2):
            model.segments[sl] = [trigger.Segment(s.sl, s.t0, s.rank, s.hits, s.x_ref, s.tan, s.chi2, s.ids,
                                                  None, None)
                                  for s in self.segments if s.sl == sl and s.accepted]
            model._ghosts(sl)
        counts = {"match": 0, "beyond": 0, "ghost": 0, "late": 0, "early": 0}
        lines = [f"start {self.start_bx}", f"window {self.window}", f"range {first % 4096} {last - first + 1}"]
        for cycle, length in self.resets:
            lines.append(f"reset {cycle} {length}")
        for cycle, offset in self.jumps:
            lines.append(f"jump {cycle} {offset}")
        for t0 in self.absent:
            lines.append(f"absent {t0 % 4096}")
        for seg in sorted(self.segments, key=lambda s: (s.cycle, s.sl)):
            ids = " ".join(f"{encode_id(h, layer):05x}" for layer, h in enumerate(seg.ids))
            lines.append(f"seg {seg.cycle} {seg.sl} {seg.t0 % 4096} {seg.rank} {seg.hits} {seg.x_ref} "
                         f"{seg.tan & 0x7FF} {seg.chi2} {ids}")
            if any(seg.cycle < start + length for start, length in self.resets):
                continue
            if seg.cycle > self.due(seg):
                counts["late"] += 1
            elif seg.cycle < self.due(seg):
                counts["early"] += 1
        counts["ghost"] = len({(g.t0, g.rank) for g in model.ghosts if first <= g.t0 <= last})
        for t0 in range(first, last + 1):
            kept = [sorted((s for s in model.segments[sl] if s.t0 == t0), key=lambda s: s.rank) for sl in range(2)]
            prims = model.match(t0, kept[0], kept[1])
            counts["match"] += sum(1 for p in prims if p.sl_mask == 0b11)
            counts["beyond"] += max(0, len(prims) - 2)
            frame = trigger.frame_bits(t0, prims[:2])
            if frame != (t0 % 4096) << 84:
                lines.append(f"frame {t0 % 4096} {frame:024x}")
        for name, value in counts.items():
            lines.append(f"count {name} {value}")
        Path(path).write_text("\n".join(lines) + "\n")


# DIRECTED CASES

def ghost_case():
    case = Case("ghost", start_bx=0)
    t = 100
    for sl in range(2):
        # the same crossing: the better rank drops the other, rank 0 wins ties
        for r0_chi2, r1_chi2 in ((80, 50), (50, 80), (60, 60)):
            x = case.add(sl, t, rank=0, hits=4, chi2=r0_chi2)
            case.add(sl, t, rank=1, hits=4, chi2=r1_chi2, ids=[x.ids[0], x.ids[1], x.ids[2], case.ids.fresh()])
            t += 1
        # more hits wins over a lower chi2
        x = case.add(sl, t, rank=0, hits=3, chi2=5)
        case.add(sl, t, rank=1, hits=4, chi2=500, ids=[x.ids[0], x.ids[1], x.ids[2], case.ids.fresh()])
        t += 1
        # a better segment 16 crossings before drops it, one 17 before does not
        for distance in (1, 8, 15, 16, 17):
            for rank in range(2):
                y = case.add(sl, t, rank=rank, hits=4, chi2=100)
                case.add(sl, t + distance, rank=1 - rank, hits=4, chi2=200,
                         ids=[y.ids[0], case.ids.fresh(), y.ids[2], y.ids[3]])
                t += 20
        # a better segment in a later crossing drops nothing, and the later one is kept
        y = case.add(sl, t + 1, rank=0, hits=4, chi2=10)
        case.add(sl, t, rank=1, hits=4, chi2=300, ids=[y.ids[0], y.ids[1], y.ids[2], case.ids.fresh()])
        t += 4
        # equal keys in two crossings: the earlier one wins
        y = case.add(sl, t, rank=1, hits=3, chi2=77)
        case.add(sl, t + 3, rank=0, hits=3, chi2=77, ids=list(y.ids))
        t += 6

    # two shared hits only, and two shared hits with the same missing layer: kept
    case.add(0, t, hits=4, chi2=500, ids=case.ids.layers(4))
    r = case.segments[-1]
    case.add(0, t + 1, hits=4, chi2=5, ids=[r.ids[0], r.ids[1], case.ids.fresh(), case.ids.fresh()])
    for layer in range(4):
        ids = case.ids.layers(4)
        ids[layer] = None
        other = list(ids)
        other[(layer + 1) % 4] = case.ids.fresh()
        case.add(layer % 2, t + 3 + 2 * layer, hits=3, chi2=300, ids=ids)
        case.add(layer % 2, t + 4 + 2 * layer, hits=3, chi2=30, ids=other)
    t += 14

    # decisions do not chain: a dropped segment still drops a worse one that
    # shares three hits with it but not with the best
    a = case.add(1, t, hits=4, chi2=10)
    b = case.add(1, t + 2, hits=4, chi2=20, ids=[a.ids[0], a.ids[1], a.ids[2], case.ids.fresh()])
    case.add(1, t + 4, hits=4, chi2=30, ids=[case.ids.fresh(), a.ids[1], a.ids[2], b.ids[3]])
    t += 8

    # a muon at crossing 4 and a worse ghost at 3 sharing three hits: both kept,
    # the same at 1 and 0: the ghost is dropped
    m = case.add(0, t + 4, hits=4, chi2=20)
    case.add(0, t + 3, hits=3, chi2=40, ids=[m.ids[0], m.ids[1], m.ids[2], None])
    n = case.add(1, t + 1, hits=4, chi2=20)
    case.add(1, t + 0, hits=3, chi2=40, ids=[n.ids[0], None, n.ids[2], n.ids[3]])
    t += 8
    return case, 96, t + 20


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
    # late and early segments, and rank 1 in the cycle of rank 0
    t = 100
    case.add(0, t, hits=4, chi2=30)
    late = case.add(1, t + 1, hits=4, chi2=30)
    late.cycle = case.due(late) + 3
    early = case.add(0, t + 6, hits=4, chi2=30)
    early.cycle = case.due(early) - 5
    swapped = case.add(1, t + 8, rank=1, hits=4, chi2=30)
    swapped.cycle = case.due(swapped) - 1
    earlier = case.add(1, t + 14, rank=0, hits=4, chi2=30)
    earlier.cycle = case.due(earlier) - 2
    case.add(0, t + 9, rank=0, hits=3, chi2=30)
    one_late = case.add(0, t + 12, rank=0, hits=4, chi2=30)
    one_late.cycle = case.due(one_late) + 1
    # beyond the best two
    t = 160
    case.add(0, t, rank=0, hits=4, x_ref=10000, chi2=10)
    case.add(0, t, rank=1, hits=3, x_ref=20000, chi2=10)
    case.add(1, t, rank=0, hits=4, x_ref=40000, chi2=10)
    case.add(1, t, rank=1, hits=3, x_ref=50000, chi2=10)
    return case, 96, 180


def counter_case():
    case = Case("counter", start_bx=0)
    # bx jumps from 150 to 2,150. Segments of crossings 95 to 105 sit in the
    # ghost store or wait for their crossing, and worse ones sharing their hits
    # follow at 2,106 to 2,116, which must not be dropped. The frames of 2,104 and 2,105 would carry the
    # segments of 104 and 105 in flight and are not written.
    case.jumps.append((case.cycle_of(150, 0), 2000))
    old = [case.add(0, t, rank=t % 2, hits=4, x_ref=11111, chi2=30) for t in range(95, 105)]
    old.append(case.add(0, 105, rank=0, hits=4, x_ref=22222, chi2=30))
    for k, y in enumerate(old):
        case.add(0, 2106 + k, rank=k % 2, hits=4, x_ref=33333, chi2=300,
                 ids=[y.ids[0], y.ids[1], y.ids[2], case.ids.fresh()])
    case.absent = [2104, 2105]
    return case, 2104, 2104 + 63


def identity_case():
    case = Case("identity", start_bx=0)
    # a better segment Y and a later X that share two hits, while the third
    # differs from Y's in one identity bit, so both are kept; with no bit
    # flipped X is dropped. X lies in the same crossing or 1 to 16 crossings
    # after Y, so every stored position sees every bit.
    tests = [(age, bit) for age in (0, 1, 2, 5, 9, 13, 16) for bit in list(range(17)) + [None]]
    t = 100
    while tests:
        for sl in range(2):
            if not tests:
                break
            age, bit = tests.pop(0)
            rank = (t // 20) % 2 if age else 0
            y = case.add(sl, t, rank=rank, hits=4, chi2=50)
            third = y.ids[2]
            if bit is not None:
                value = ((third[0] << 11) | (third[1] << 5) | third[2]) ^ (1 << bit)
                third = (value >> 11, (value >> 5) & 63, value & 31)
            ids = [y.ids[0], y.ids[1], third, case.ids.fresh()]
            case.add(sl, t + age, rank=1 if age == 0 else 1 - rank, hits=4, chi2=100, ids=ids)
        t += 20
    return case, 96, t


# RANDOM CASE

def random_case(seed, crossings, start_bx, name="random"):
    rng = random.Random(seed)
    case = Case(name, start_bx=start_bx, window=rng.choice([20, 60, 200]))
    first = start_bx + 8
    for t0 in range(first, first + crossings):
        density = rng.choice([0.2, 0.4, 1.0])
        for sl, rank in itertools.product(range(2), range(2)):
            if rng.random() >= density:
                continue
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
    return case, first, first + crossings - 1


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
    case, first, last = random_case(args.seed, 800, 4000)
    case.write(out / "corr_random.txt", first, last)

    # reset in mid-traffic, ending in the cycle in which a segment arrives
    case, first, last = random_case(args.seed + 1000, 240, 0, name="reset")
    t = first + 80
    end = case.cycle_of(t, 0) + ARRIVAL
    case.resets.append((end - 9, 9))
    case.segments = [s for s in case.segments if not t - 1 <= s.t0 <= t + 1]
    case.add(0, t, rank=0, hits=4, x_ref=33333, chi2=33)
    # a ghost pair right after the reset
    better = case.add(1, t, rank=1, hits=4, chi2=20)
    case.add(1, t + 1, rank=0, hits=3, chi2=90, ids=[better.ids[0], better.ids[1], better.ids[2], None])
    case.write(out / "corr_reset.txt", t, last)


if __name__ == "__main__":
    main()
