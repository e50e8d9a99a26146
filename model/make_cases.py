#!/usr/bin/env python3
"""Regenerate every committed case in tests/cases/, or a long run into a folder of its own."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dtt import generator, scenarios  # noqa: E402
from dtt.cases import write_case  # noqa: E402
from dtt.geometry import BX_MOD, LATENCY_BX  # noqa: E402
from dtt.lanes import HEAD, TAIL, Hit, Receiver, hit_words, lane_of  # noqa: E402
from dtt.trigger import Config, TriggerModel, empty_frame  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAIL_IDLES = 64
COMMITTED = ("idle", "single_muon", "muons_noise", "full_lanes", "link_errors", "review_vertical_871mm",
             "review_noise_pair", "review_drift16_last_slot", "review_mirror_ghost", "review_five_hits_one_crossing",
             "review_four_peaks_one_group", "track_five_hits", "muon_cell_repeats", "five_muons")


def finish(folder, event, config, comment, seed=0, delay=None, lines=None, lanes=None):
    if lines is None:
        lines = scenarios.stream(event, seed, delay)
    tail = scenarios.idle_lines(event.first + len(lines), TAIL_IDLES)
    model = TriggerModel(config)
    frames = model.run_lines(event.first, lines + tail)
    write_case(folder, event.first, lines, config, frames, comment, lanes=lanes)
    return model


def link_error_lines(first, count):
    """Idles with a bad sync field, a tail without head, a head without tail and a parity error,
    then a clean muon."""
    event = generator.single_muon(first, count, first + 120, 30000.0, 0.25)
    lines = scenarios.stream(event, seed=3)

    lines[20][0] ^= 0x0C0                                   # sync 1101 -> 1110
    lines[31][5] = (TAIL << 10) | 0x155                     # tail without head
    head, _ = hit_words(40, first + 40, 9)
    lines[41][9] = head                                     # head followed by an idle
    head, tail = hit_words(7, first + 50, 17)
    lines[52][12], lines[53][12] = head, tail ^ 1           # parity error
    lines[60][2] = (HEAD << 10) | 0x3FF                     # head followed by a head
    head, tail = hit_words(3, first + 58, 4)
    lines[61][2], lines[62][2] = head, tail
    return event, lines


def committed(root):
    """Write the cases that the model checks; returns the cases whose property fails."""
    cases = os.path.join(root, "tests", "cases")
    config = scenarios.DEFAULT
    failed = []

    event = generator.Event(0x100, 200)
    finish(os.path.join(cases, "idle"), event, config, "Idle words on every lane", lines=scenarios.idle_lines(0x100, 200))

    event = generator.single_muon(0x200, 200, 0x240, 30000.0, 0.3)
    finish(os.path.join(cases, "single_muon"), event, config, "One four-hit muon in both superlayers, tan 0.3")

    event = generator.design_background(0xF00, 320, seed=11, muon_rate=1 / 25)
    finish(os.path.join(cases, "muons_noise"), event, config,
           "Muons, pileup stubs and noise at the design background, across the count wrap", seed=12)

    event = generator.full_lane_burst(0x300, 200, 0x340, seed=13)
    finish(os.path.join(cases, "full_lanes"), event, config, "Every lane full for 16 crossings")

    event, lines = link_error_lines(0x400, 240)
    finish(os.path.join(cases, "link_errors"), event, config,
           "Bad sync, tail without head, head without tail, parity error, then a muon", lines=lines)

    event = scenarios.vertical_871mm()
    finish(os.path.join(cases, "review_vertical_871mm"), event, config, "Vertical muon at x = 871 mm, crossing 1000", delay=1)

    event = scenarios.noise_pair()
    finish(os.path.join(cases, "review_noise_pair"), event, config,
           "Noise pair in the first two layers, column 5, stamps 100 and 110", delay=1)

    event = scenarios.drift16_last_slot()
    finish(os.path.join(cases, "review_drift16_last_slot"), event, config,
           "Drift-16 hits in the odd layers at the last slot of a group, starting 3 crossings after the stamp", delay=1)

    event = scenarios.five_hits_one_crossing()
    finish(os.path.join(cases, "review_five_hits_one_crossing"), event, config,
           "Five hits of superlayer 0 start in crossing 219, the last a drift-16 hit of slot 201")

    event = four_peaks_one_group(0x200, 0x240)
    model = finish(os.path.join(cases, "review_four_peaks_one_group"), event, config,
                   "Muons at bins 58 and 62 in crossing 0x240 and at bins 50 and 54 in crossing 0x241", delay=1)
    failed += checked(four_peaks_check, model, 0x240)

    event = track_five_hits(0x200, 0x242)
    model = finish(os.path.join(cases, "track_five_hits"), event, config,
                   "Five hits of one track in column 48 of superlayer 1, two of them in layer 1, crossing 0x242")
    failed += checked(track_five_hits_check, model, 0x242)

    event, own = muon_cell_repeats(0x200, 0x240)
    model = finish(os.path.join(cases, "muon_cell_repeats"), event, config,
                   "A four-hit muon in superlayer 0 and two later hits in its layer-2 cell, crossing 0x240", delay=0)
    failed += checked(muon_cell_repeats_check, model, 0x240, own)

    event = five_muons(0x200, 0x228)
    model = finish(os.path.join(cases, "five_muons"), event, config,
                   "Five clean four-hit muons in both superlayers, 60 crossings apart from crossing 0x228")
    failed += checked(five_muons_check, model, event)

    ghost_config = Config(threshold=3, chi2_cut=config.chi2_cut, prune_tol=config.prune_tol,
                          match_window=config.match_window)
    event = scenarios.mirror_ghost()
    finish(os.path.join(cases, "review_mirror_ghost"), event, ghost_config,
           "Muon at x = 1034.6 mm, tan -0.22, threshold 3", delay=1)
    return failed


def checked(check, *args):
    """Run a case's property check. The case is written either way, so that it can be inspected."""
    try:
        check(*args)
    except ValueError as error:
        return [str(error)]
    return []


# CLEAN TRACKS

# (bin, slot-in-group, position in the bin in u, tan theta) of four muons of one slot group
FOUR_PEAKS = ((58, 0, 896, -0.2), (62, 0, 320, -0.3), (50, 1, 576, -0.1), (54, 1, 960, 0.3))


# (x_ref in u, tan theta) of the isolated muons of five_muons
FIVE_MUONS = ((12000.0, 0.1), (20300.5, -0.2), (30500.0, 0.3), (41000.0, 0.0), (52000.0, -0.1))


def five_muons(first, t0):
    """Isolated muons without smearing, so that each one's frame carries its own primitives."""
    event = generator.Event(first, 360)
    for n, (x_ref, tan) in enumerate(FIVE_MUONS):
        muon = generator.single_muon(first, 360, t0 + 60 * n, x_ref, tan)
        event.muons += muon.muons
        event.hits += muon.hits
    return event


def five_muons_check(model, event):
    for muon in event.muons:
        prims = model.primitives[muon.t0]
        if not any(p.sl_mask == 3 and p.hits == 8 for p in prims):
            raise ValueError(f"five_muons: no eight-hit primitive for {muon}: {prims}")


def four_peaks_one_group(first, t0):
    """Two muons in each slot of a group, the later slot's at lower bins, so that position order
    and candidate order differ."""
    assert t0 % 2 == 0
    event = generator.Event(first, 200)
    for b, slot, offset, tan in FOUR_PEAKS:
        muon = generator.single_muon(first, 200, t0 + slot, b * 1024 + offset, tan)
        event.muons += muon.muons
        event.hits += muon.hits
    return event


def four_peaks_check(model, t0):
    order = [(c.t0 - t0, c.rank, c.bin) for c in model.candidates[0] if t0 <= c.t0 <= t0 + 1]
    if order != [(slot, rank, b) for rank, (b, slot, _, _) in zip((0, 1, 0, 1), FOUR_PEAKS)]:
        raise ValueError(f"review_four_peaks_one_group: candidates {order}")
    prims = model.primitives[t0] + model.primitives[t0 + 1]
    if len(prims) != 4 or any(p.sl_mask != 3 or p.hits != 8 for p in prims):
        raise ValueError(f"review_four_peaks_one_group: primitives {prims}")


# (layer, k = T - t0, fine, S - t0) of a track with tan theta about -0.17 in column 48
FIVE_HITS = ((1, 6, 24, 7), (1, 7, 21, 9), (2, 7, 18, 9), (0, 10, 29, 11), (3, 10, 3, 13))


def track_five_hits(first, t0):
    assert t0 % 4 == 2
    event = generator.Event(first, 200)
    for layer, k, fine, lag in FIVE_HITS:
        event.hits.append(Hit(1, layer, 48, t0 + k, fine, start=t0 + lag))
    return event


def track_five_hits_check(model, t0):
    for name in ("late_pair_votes_sl1", "skipped_words_sl1", "way_drops_sl1"):
        if model.counters[name]:
            raise ValueError(f"track_five_hits: {name} is {model.counters[name]}")
    prims = model.primitives[t0]
    if not any(p.segments[1] is not None and p.segments[1].hits == 4 for p in prims):
        raise ValueError(f"track_five_hits: no four-hit segment is sent at {t0}: {prims}")


def muon_cell_repeats(first, t0):
    """A four-hit muon in superlayer 0 whose heads start one crossing after their stamps, and two
    hits in its layer-2 cell stamped 1 and 2 crossings later with fine times 2 above and 2 below.
    The two hits queue behind the muon's hit on the lane."""
    event = generator.single_muon(first, 200, t0, 30000.0, 0.12)
    event.hits = [h for h in event.hits if h.sl == 0]
    event.muons[0].hits[1] = []
    assert sorted(h.layer for h in event.hits) == [0, 1, 2, 3]
    own = next(h for h in event.hits if h.layer == 2)
    assert 2 <= own.fine <= 29
    for dt, df in ((1, 2), (2, -2)):
        event.hits.append(Hit(0, 2, own.column, own.stamp + dt, own.fine + df))
    return event, own


def muon_cell_repeats_check(model, t0, own):
    segments = [s for s in model.segments[0] if s.t0 == t0]
    if len(segments) != 1 or segments[0].hits != 4 or segments[0].members[2].key() != own.key():
        raise ValueError(f"muon_cell_repeats: the model gives {segments} at {t0}")


# TOP-LEVEL CASES
# These cases use the testbench's own setup commands (idle, at, read, poll) and the gap flag,
# which the model's case reader does not take, so they are kept out of COMMITTED.
TOP_IDLE = 24000
START_PS = 100000               # first crossing edge of the run
CROSSING_PS = 25000
OSC_EDGE_PS = 3777              # first rising edge of the control clock
OSC_PERIOD_PS = 20001
WRITE_STROBE_PS = 5600000       # 56th SCLK rise of a write after chip select falls
READ_ADDRESS_PS = 2400000       # 24th SCLK rise of a read
RESET_CYCLES = 255
SPY_HIT0 = 0x4000
COUNTER = 0x1000
LANE_EVENT, VOTE_EVENT, HIST_EVENT, CORR_EVENT = 0, 128, 144, 176


def control_edge_after(time_ps):
    return OSC_EDGE_PS + ((time_ps - OSC_EDGE_PS) // OSC_PERIOD_PS + 1) * OSC_PERIOD_PS


def counter_address(unit, instance, bit):
    return COUNTER + unit + 8 * instance + bit


class TopCase:
    """Stimulus, timed register accesses and frame flags of one top-level case."""

    def __init__(self, event, seed, idle=TOP_IDLE):
        self.first = event.first
        self.idle = idle
        self.lines = scenarios.stream(event, seed)
        self.lines += scenarios.idle_lines(self.first + len(self.lines), TAIL_IDLES)
        self.hits = Receiver().run(self.first, self.lines)
        self.lanes = {}
        self.accesses = []
        self.flags = {}

    # TIME BASE
    def start_ps(self, count):
        return START_PS + CROSSING_PS * (self.idle + count - self.first)

    def count_at(self, time_ps):
        return self.first + (time_ps - START_PS) // CROSSING_PS - self.idle

    def at(self, time_ps, access):
        count = self.count_at(time_ps)
        offset = time_ps - self.start_ps(count)
        self.accesses.append(f"at {count % BX_MOD:03x}{f'+{offset}' if offset else ''} {access}")

    def after(self, access):
        """An access that follows the one ahead of it."""
        count = self.accesses[-1].split()[1].split("+")[0]
        self.accesses.append(f"at {count} {access}")

    def write(self, count, access, strobe=False):
        """A write in crossing count, or with its strobe in that crossing, placed so that the strobe
        falls half a control period before an edge and the SPI synchroniser never sees SCLK change
        on its clock edge. Returns the first control edge that samples the strobe."""
        if strobe:
            count = self.count_at(self.start_ps(count) - WRITE_STROBE_PS)
        start = self.start_ps(count)
        time = control_edge_after(start + WRITE_STROBE_PS) - OSC_PERIOD_PS // 2 - WRITE_STROBE_PS
        if time < start:
            time += OSC_PERIOD_PS
        self.at(time, f"write {access}")
        return control_edge_after(time + WRITE_STROBE_PS)

    # MODEL
    def frames(self, hits):
        model = TriggerModel(scenarios.DEFAULT)
        return model.run_hits(hits, self.first, self.first + len(self.lines))

    def window(self, low, high, frames, variants):
        """Flags for t0 in [low, high]: a frame that the variants agree on is exact, one that may be
        lost is or-empty, and one that the variants change is any."""
        for t0 in range(low, high + 1):
            seen = {frames[t0]} | {variant[t0] for variant in variants}
            seen.discard(empty_frame(t0))
            if len(seen) > 1:
                self.flags[t0] = "any"
            elif seen:
                frames[t0] = seen.pop()
                self.flags[t0] = "or-empty"
            else:
                frames[t0] = empty_frame(t0)

    def save(self, folder, comment, frames):
        write_case(folder, self.first, self.lines[:-TAIL_IDLES], scenarios.DEFAULT, frames, comment,
                   lanes=self.lanes)
        with open(os.path.join(folder, "setup.txt"), "a") as handle:
            handle.write(f"idle {self.idle}\n")
            for access in self.accesses:
                handle.write(access + "\n")
        with open(os.path.join(folder, "expect.txt")) as handle:
            lines = handle.read().splitlines()
        with open(os.path.join(folder, "expect.txt"), "w") as handle:
            for line in lines:
                t0 = self.first + (int(line[:3], 16) - LATENCY_BX - self.first) % BX_MOD
                flag = self.flags.get(t0)
                handle.write(f"{line} {flag}\n" if flag else f"{line}\n")


def noise(first, length, seed):
    return generator.design_background(first, length, seed=seed, muon_rate=0.0, quiet=20)


def with_muon(event, t0, x_mm, tan):
    muon = generator.single_muon(event.first, event.length, t0, scenarios.mm(x_mm), tan)
    event.muons += muon.muons
    event.hits += muon.hits
    return event


def no_primitive(frames, name):
    sent = [t0 for t0, bits in frames.items() if (bits >> 82) & 3]
    if sent:
        raise ValueError(f"{name}: the model sends primitives at {sent[:4]}, pick another seed")


def prepare(case):
    """Clear both sticky registers and every event counter before the traffic."""
    case.write(case.first - 1000, "CONTROL 80")
    case.write(case.first - 700, "CONTROL 20")


# RESETS

def soft_reset(case, count, bit, first_access):
    """Reset one domain through CONTROL with the strobe in crossing count, and place first_access
    so that its rd_valid falls in the first control cycle after the request drops. Returns the
    counts of the crossings in which the request rises and drops."""
    sampled = case.write(count, f"CONTROL {1 << bit:x}", strobe=True)
    # The strobe passes two synchroniser stages and the strobe register, the stretch register
    # loads 255 and the request copies follow one cycle later, so the request is high from edge
    # 4 to edge 258 after the sampling edge. A read address completing between edges 256 and
    # 257 gives rd_valid in the cycle after edge 259.
    last_high = RESET_CYCLES + 3
    case.at(sampled + (last_high - 2) * OSC_PERIOD_PS + OSC_PERIOD_PS // 2 - READ_ADDRESS_PS, first_access)
    return case.count_at(sampled + 4 * OSC_PERIOD_PS), case.count_at(sampled + (last_high + 1) * OSC_PERIOD_PS)


def reset_proc_case(folder, event, seed, comment, muon=False):
    case = TopCase(event, seed)
    prepare(case)
    rise, drop = soft_reset(case, case.first + 120, 0, "read LANE_STATUS 0000ffff 0000ffff")
    case.after("read STICKY 0")
    case.after("read STATUS ef")
    case.after("read BX_STATUS 70000 70000")

    # Hits that arrive up to the release are lost, and the hit store forgets every hit before it.
    frames = case.frames(case.hits)
    before = case.frames([h for h in case.hits if h.start < rise - 2])
    after = case.frames([h for h in case.hits if h.start > drop + 2])
    case.window(rise - LATENCY_BX - 1, drop + 40, frames, (before, after))
    if not muon:
        no_primitive(frames, folder)
    case.save(folder, comment, frames)


def reset_link_case(folder, event, seed, comment, right):
    case = TopCase(event, seed)
    prepare(case)
    lanes = 0xFF00 if right else 0x00FF
    locked = 0xFFFF ^ lanes
    rise, drop = soft_reset(case, case.first + 120, 1 if right else 2,
                            f"read LANE_STATUS {locked << 16 | locked:08x} ffffffff")
    case.after("read STICKY 0")
    case.after("read STATUS af")
    # The reference lane (0) is on the left, so only a left link reset takes its agreement.
    case.after(f"read BX_STATUS {0x50000 if right else 0x10000:x} 70000")
    case.after("read PROC_STICKY 40 7f")

    # The lanes of the reset side relock only after a full sweep, long after the last frame, so
    # the output stays disabled and every later frame is empty. A right link reset also stops
    # the framer until bx_link has realigned.
    frames = case.frames(case.hits)
    no_primitive(frames, folder)
    for t0 in range(rise - LATENCY_BX - 1, case.first + len(case.lines)):
        frames[t0] = empty_frame(t0)
    if right:
        for t0 in range(rise - LATENCY_BX - 1, drop - LATENCY_BX + 5):
            case.flags[t0] = "gap"
    case.save(folder, comment, frames)


# DRIFT

DRIFT_LANES = {2: 10, 5: -10, 9: 5, 14: -5}


def drift_case(folder, event, seed, comment, muon=False):
    case = TopCase(event, seed)
    case.lanes = {lane: (0, 0, ppm) for lane, ppm in DRIFT_LANES.items()}
    prepare(case)
    case.at(case.start_ps(case.first + len(case.lines)), "read LANE_STATUS ffffffff")
    case.after("read STICKY 0")
    case.after("read PROC_STICKY 0 7f")
    # Every hit written, none with a parity error and no realign. Word errors are not checked,
    # because the words still in flight when a probe turns back from a contact count as usual.
    for lane in sorted(DRIFT_LANES):
        hits = sum(1 for h in case.hits if h.lane == lane)
        for bit, value in ((7, hits), (1, 0), (4, 0)):
            case.after(f"read {counter_address(LANE_EVENT, lane, bit):x} {value:x}")
    frames = case.frames(case.hits)
    if not muon:
        no_primitive(frames, folder)
    case.save(folder, comment, frames)


# ECC

def quiet_event(first, length, seed, quiet, muon_t0=None):
    """Noise with no hit starting close to quiet, then one hit per lane starting at quiet + 20 +
    2 lane, so that the first write into every lane FIFO after quiet is known."""
    event = noise(first, length, seed)
    event.hits = [h for h in event.hits if not quiet - 24 <= h.stamp < quiet + 56]
    rng = random.Random(seed)
    for lane in range(16):
        stamp = quiet + 19 + 2 * lane
        column = 32 * (lane & 1) + rng.randrange(32)
        hit = Hit(lane >> 3, (lane & 7) >> 1, column, stamp, rng.randrange(32), start=stamp + 1)
        assert hit.lane == lane == lane_of(hit.sl, hit.layer, column)
        event.hits.append(hit)
    if muon_t0 is not None:
        with_muon(event, muon_t0, 1300.0, 0.2)
    return event


def ecc_case(folder, seed, comment, double, muon=False):
    first = 0x600
    quiet = first + 140
    event = quiet_event(first, 320, seed, quiet, muon_t0=first + 250 if muon else None)
    case = TopCase(event, seed + 1)
    kind = 1 if double else 0

    # The counter RAM error goes first, because a double error sets some counter to all ones.
    case.write(first - 1500, "CONTROL 80")
    case.write(first - 1200, f"ECC_INJECT {1 << (12 + kind):x}")
    case.write(first - 900, "CONTROL 20")

    sampled = case.write(quiet - 10, f"ECC_INJECT {(0x555 << kind) & 0xFFF:x}", strobe=True)
    strobe = case.count_at(sampled)
    assert quiet - 12 <= strobe <= quiet - 8, strobe
    starts = sorted(h.start for h in case.hits)
    assert not any(strobe - 3 <= s < quiet + 20 for s in starts)

    # Reload table entry 127 unchanged after the traffic, so that only the scrubber reads it.
    entry = table_entry(127)
    end = first + len(case.lines)
    case.write(end, "TBL_ADDR 7f")
    for word in range(4):
        case.after(f"write {0x10 + word:x} {(entry >> (32 * word)) & 0xFFFFFFFF:x}")
    case.after("write TBL_CMD 1")
    case.after("poll TBL_CMD 1")

    # Lane FIFOs, histogram ways and, once the scrubber has passed, the table
    lane_bits = (3, 2) if double else (2, 3)
    for lane in (0, 7, 8, 15):
        case.after(f"read {counter_address(LANE_EVENT, lane, lane_bits[0]):x} 1")
        case.after(f"read {counter_address(LANE_EVENT, lane, lane_bits[1]):x} 0")
    hist_bits = (2, 1) if double else (1, 2)
    for sl in range(2):
        case.after(f"read {counter_address(HIST_EVENT, sl, hist_bits[0]):x} 1")
        case.after(f"read {counter_address(HIST_EVENT, sl, hist_bits[1]):x} 0")
    # The injection reaches half 0 of both table copies, so each copy gets one scrub write-back.
    if not double:
        for sl in range(2):
            case.after(f"read {counter_address(VOTE_EVENT, sl, 7):x} 2")
            case.after(f"read {counter_address(VOTE_EVENT, sl, 3):x} 0")

    # The spy entry of the first superlayer-0 hit after the injection
    index = sum(1 for h in case.hits if h.sl == 0 and h.start < quiet)
    marker = next(h for h in case.hits if h.lane == 0 and h.start >= quiet)
    record = ((marker.column & 7) << 29 | (marker.stamp % BX_MOD) << 17 | marker.fine << 12
              | marker.start % BX_MOD)
    address = SPY_HIT0 + 2 * index
    if double:
        case.after(f"read {address:x} 0 0")
        case.after("read PROC_STICKY a 7f")
    else:
        case.after(f"read {address:x} {record:x}")
        case.after(f"read {address + 1:x} {marker.layer << 3 | marker.column >> 3:x} 1f")
        case.after("read PROC_STICKY 5 7f")

    # A double error drops the first hit written into every lane FIFO after the injection.
    frames = case.frames(case.hits)
    if double:
        lost = {min((h for h in case.hits if h.lane == lane and h.start >= quiet), key=lambda h: h.start)
                for lane in range(16)}
        variant = case.frames([h for h in case.hits if h not in lost])
        case.window(case.first, end - 1, frames, (variant,))
    if not muon:
        no_primitive(frames, folder)
    case.save(folder, comment, frames)


def table_entry(address):
    """The 112-bit projection table entry as generated into rtl/gen."""
    halves = []
    for name in ("projection_ram0.mem", "projection_ram1.mem"):
        with open(os.path.join(REPO, "rtl", "gen", name)) as handle:
            words = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
        halves.append(int(words[address], 16) & ((1 << 56) - 1))
    return halves[1] << 56 | halves[0]


# CLOCK LOSS

STOP_CROSSINGS = 6000           # 150 us without the timing clock
RESUME_IDLE = 6 * BX_MOD        # idle crossings from the clock's return to the traffic, 614 us
WINDOW_CYCLES = 1024
GOOD_WINDOWS = 16
# The monitor's windows end on the control edges WINDOW_END + 1024 m. In the idle case the clocks
# good pin rises on edge 17,556, 129 edges after the end of the window that releases the resets.
WINDOW_END = (17556 - 129) % WINDOW_CYCLES
LOCK_PS = 1000000               # both PLL models locked and the lock synchronised


def control_edge_time(edge):
    return OSC_EDGE_PS + edge * OSC_PERIOD_PS


def release_edge(return_ps):
    """The control edge on which the monitor leaves the lost state, 16 good windows after the
    first window that starts with both PLLs locked."""
    edge = WINDOW_END
    while control_edge_time(edge) <= return_ps + LOCK_PS:
        edge += WINDOW_CYCLES
    assert control_edge_time(edge - WINDOW_CYCLES) < return_ps, "the return falls too close to a window end"
    return edge + GOOD_WINDOWS * WINDOW_CYCLES


def clock_loss_case(folder, seed, comment, reconfig=False):
    first = 0x200
    stop = first + 200
    event = noise(first, 400, seed)
    event.hits = [h for h in event.hits if not stop - 128 <= h.stamp < stop + 64]
    case = TopCase(event, seed + 1)
    assert not any(stop - 100 <= h.start < stop + 64 for h in case.hits)
    prepare(case)
    case.accesses.append(f"stop {stop % BX_MOD:03x} {STOP_CROSSINGS} {RESUME_IDLE}")
    case.accesses.append(f"at {(stop - 1) % BX_MOD:03x}+{CROSSING_PS // 2} status 3")

    # Loss: clocks good and output enabled low, sticky high. STATUS needs two windows for its
    # activity bit, and a processing-side read is refused.
    case.accesses.append("at stop+2000000 status 4")
    case.accesses.append("at stop+45000000 read STATUS 700")
    for access in ("read STICKY 1", "read BX_STATUS 0", "read STICKY 3", "write STICKY 2", "read STICKY 1"):
        case.accesses.append(f"at stop+45000000 {access}")
    if reconfig:
        for data in ("b0060100", "b0070000", "b0070100"):
            case.accesses.append(f"at stop+100000000 write CONTROL {data}")
    case.accesses.append(f"at stop+{STOP_CROSSINGS * CROSSING_PS - 1000000} status 4")

    # Return: the monitor waits for 16 good windows, releases the resets on the next edge, and
    # sends the recovery pulse and raises the clocks good pin 128 edges later. A read placed as
    # in soft_reset() has its rd_valid in the cycle after edge K + 3.
    return_ps = case.start_ps(stop) + STOP_CROSSINGS * CROSSING_PS
    release = release_edge(return_ps)
    case.accesses.append("at return+10000000 status 4")
    if reconfig:
        # The clear sweep lasts about 90 control cycles from the pulse, so a read 30 cycles
        # after it finds both superlayers sweeping.
        start = control_edge_time(release + 128 + 30 - 3) + OSC_PERIOD_PS // 2 - READ_ADDRESS_PS
        reads = ("read 103 3", "read 103 0", "read LANE_STATUS 0", "read STICKY 1")
    else:
        # The counter read goes in the first control cycle with the requests low, and must
        # not be refused.
        start = control_edge_time(release - 2) + OSC_PERIOD_PS // 2 - READ_ADDRESS_PS
        hits = sum(1 for h in case.hits if h.lane == 0 and h.start < stop)
        reads = (f"read {counter_address(LANE_EVENT, 0, 7):x} {hits:x}", "read STICKY 1", "read LANE_STATUS 0")
    for access in reads:
        case.accesses.append(f"at return+{start - return_ps} {access}")
    case.accesses.append(f"at return+{control_edge_time(release + 140) - return_ps} status 5")

    # Traffic again, then the registers. The recovery pulse reloads the crossing counter, which
    # PROC_STICKY bit 5 records.
    case.accesses.append(f"at {(stop + 100) % BX_MOD:03x} status 7")
    end = first + len(case.lines)
    case.accesses.append(f"at {end % BX_MOD:03x} read STICKY 1")
    for access in ("read STATUS ef", "read BX_STATUS 70000 70000", "read PROC_STICKY 20 7f", "write STICKY 1"):
        case.after(access)
    case.accesses.append(f"at {(end + 1500) % BX_MOD:03x} status 3")

    frames = case.frames(case.hits)
    no_primitive(frames, folder)
    case.save(folder, comment, frames)


# FIRST ENABLE
# With idle lanes and the count of the idle case in crossing 0, status pin 1 rises in crossing 19115,
# shortly after the crossing counter has loaded. The traffic starts in the next crossing, while the
# histogram words are still held for the turns of the scans made before the load.
ENABLE_IDLE = 19116
ENABLE_FIRST = (0x100 - TOP_IDLE + ENABLE_IDLE) % BX_MOD


def first_enable_case(folder, seed, comment):
    first = ENABLE_FIRST
    event = generator.design_background(first, 200, seed, muon_rate=0.0, stub_rate=0.0, noise_rate=1.5, quiet=0)
    event.hits = [h for h in event.hits if first + 24 <= h.stamp < first + 64]
    with_muon(event, first + 6, 1300.0, 0.2)
    case = TopCase(event, seed + 1, idle=ENABLE_IDLE)
    case.at(case.start_ps(first - 8), "status 1")
    case.at(case.start_ps(first), "status 3")
    case.save(folder, comment, case.frames(case.hits))


# COUNTER JUMPS
# The reference lane's latency is raised by one crossing before the traffic, so the reload in
# mid traffic moves bx one crossing forward, and a second reload moves it back. Frames are checked
# up to the first reload only, because the board's crossing field then differs from the front
# ends' by one. The refused-word counters of both histograms must not move.
JUMP_FIRST_RELOAD = 100
JUMP_SECOND_RELOAD = 700
JUMP_LENGTH = 1400


def jump_event(first, seed):
    event = generator.design_background(first, JUMP_LENGTH, seed, muon_rate=0.0, stub_rate=0.0, noise_rate=1.0,
                                        quiet=0)
    event.length += 40
    rng = random.Random(seed + 1)
    for n, t0 in enumerate(range(first + 10, first + JUMP_LENGTH - 10, 20)):
        x_ref = rng.uniform(0.1, 0.9) * generator.CHAMBER_WIDTH
        muon = generator.single_muon(first, JUMP_LENGTH, t0, x_ref, rng.uniform(-0.5, 0.5))
        event.muons += muon.muons
        event.hits += [hit for hit in muon.hits if hit.sl == n % 2]
    return event


def jump_case(folder, seed, comment):
    first = 0x200
    case = TopCase(jump_event(first, seed), seed + 2)
    refused = [counter_address(HIST_EVENT, sl, 0) for sl in range(2)]
    case.at(case.start_ps(first - 1000), f"read {refused[0]:x} 0 0")
    case.after(f"read {refused[1]:x} 0 0")
    case.write(first - 400, "BX_LOAD 500")
    case.write(first + JUMP_FIRST_RELOAD, "CONTROL 40", strobe=True)
    case.write(first + JUMP_FIRST_RELOAD + 100, "BX_LOAD 400")
    case.write(first + JUMP_SECOND_RELOAD, "CONTROL 40", strobe=True)
    case.at(case.start_ps(first + JUMP_LENGTH - 20), f"delta {refused[0]:x} 0 0")
    case.after(f"delta {refused[1]:x} 0 0")
    case.after("read BX_STATUS 70000 70000")
    frames = case.frames(case.hits)
    last = first + JUMP_FIRST_RELOAD - LATENCY_BX - 4
    case.save(folder, comment, {t0: bits for t0, bits in frames.items() if t0 <= last})


# RELOAD WITH ANOTHER LATENCY
# Status pin 1 rises in crossing 19115 of a run with clean lanes, so the idle period leaves room
# for the clears and the BX_LOAD write after it.
RELOAD_IDLE = 20400
RELOAD_TRAFFIC = 1400
MUON_SPACING = 20
# A reload moves the count, and with it the crossing field, within JUMP_SETTLE crossings of its
# strobe (10 at 5a494ef). The frames of the 48 crossings before the jump are then in flight, and
# the ghost window of the correlator reaches GHOST_REACH crossings beyond them, so frames are
# exact again from 81 crossings after the strobe.
JUMP_SETTLE = 16
GHOST_REACH = 16


def reload_event(first, seed):
    """Noise at one hit per crossing and superlayer, and a four-hit muon every 20 crossings in the
    two superlayers in turn."""
    rng = random.Random(seed)
    event = generator.Event(first, RELOAD_TRAFFIC + 24)
    for t0 in range(first, first + RELOAD_TRAFFIC):
        for sl in range(2):
            for _ in range(generator.poisson(rng, 1.0)):
                event.hits.append(Hit(sl, rng.randrange(4), rng.randrange(64), t0, rng.randrange(32)))
    for number, t0 in enumerate(range(first + 10, first + RELOAD_TRAFFIC - 20, MUON_SPACING)):
        sl = number % 2
        while True:
            x_ref, tan = rng.uniform(4096, 61440), rng.uniform(-0.6, 0.6)
            muon = generator.single_muon(first, event.length, t0, x_ref, tan)
            hits = [h for h in muon.hits if h.sl == sl]
            if len(hits) == 4:
                break
        muon.muons[0].hits[1 - sl] = []
        event.muons += muon.muons
        event.hits += hits
    return event


def reload_with(case, count, latency):
    """BX_LOAD with the reference latency, then a reload whose strobe falls in crossing count.
    The BX_LOAD write ends before the reload write starts. Returns the strobe's crossing."""
    case.write(count - 480, f"BX_LOAD {latency << 8:x}")
    return case.count_at(case.write(count, "CONTROL 40", strobe=True))


def reload_case(folder, seed, comment):
    first = 0x400
    case = TopCase(reload_event(first, seed), seed + 1, idle=RELOAD_IDLE)
    case.at(case.start_ps(first - 1050), "status 3")
    prepare(case)

    # One crossing more of latency puts bx one ahead of the front ends' count. Stamps and starts
    # are still their counts, so the board sends the model's frame of t0 in their crossing t0 + 47
    # until the jump back restores 48.
    jumps = ((reload_with(case, first + 100, 5), 47), (reload_with(case, first + 700, 4), LATENCY_BX))
    end = first + len(case.lines)
    case.at(case.start_ps(end + 100), f"read {counter_address(HIST_EVENT, 0, 0):x} 0")
    case.after(f"read {counter_address(HIST_EVENT, 1, 0):x} 0")
    case.after("read BX_STATUS 70000 70000")
    case.after("read PROC_STICKY 20 20")

    # Lines and flags are keyed by n - 48 for crossing n of the front ends' count.
    frames = case.frames(case.hits)
    lines = dict(frames)
    for strobe, latency in jumps:
        case.accesses.append(f"at {strobe % BX_MOD:03x} latency {latency}")
        for n in range(strobe, end + LATENCY_BX):
            lines[n - LATENCY_BX] = frames.get(n - latency, empty_frame(n - latency))
        for n in range(strobe, strobe + JUMP_SETTLE + 1):
            case.flags[n - LATENCY_BX] = "gap"

        # Words in flight can be dropped at the jump, and the votes that remain can give other
        # segments, so these frames are any.
        settled = strobe + JUMP_SETTLE
        exact = settled + LATENCY_BX + GHOST_REACH + 1
        for n in range(settled + 1, exact):
            case.flags[n - LATENCY_BX] = "any"
        after = case.frames([h for h in case.hits if h.start > settled + 2])
        later = [t0 for t0 in range(exact - latency, end) if frames[t0] != after[t0]]
        if later:
            raise ValueError(f"{folder}: hits before the jump at {strobe:x} change the frames of {later[:4]}")
    case.save(folder, comment, {t0: bits for t0, bits in lines.items() if t0 >= first})


# A clean four-hit muon of superlayer 0 alone, 6 crossings after the output is first enabled, with
# its t0 at 3172 so that its first hit-table job has base group 45.
ENABLE_MUON_FIRST = 3166


def enable_muon_case(folder, seed, comment):
    first = ENABLE_MUON_FIRST
    event = generator.single_muon(first, 200, first + 6, 20300.5, 0.1)
    event.hits = [h for h in event.hits if h.sl == 0]
    case = TopCase(event, seed, idle=ENABLE_IDLE)
    case.at(case.start_ps(first - 8), "status 1")
    case.at(case.start_ps(first), "status 3")
    case.save(folder, comment, case.frames(case.hits))


def top_level(root):
    cases = os.path.join(root, "tests", "cases")

    reset_proc_case(os.path.join(cases, "reset_proc"), noise(0x200, 480, seed=40), 41,
                    "Processing reset in noise, lane status read in the first control cycle after it")
    event = with_muon(noise(0x200, 480, seed=40), 0x200 + 400, 871.0, 0.1)
    reset_proc_case(os.path.join(cases, "reset_proc_muon"), event, 41,
                    "Processing reset in noise, then a muon 400 crossings into the traffic", muon=True)
    reset_link_case(os.path.join(cases, "reset_link_right"), noise(0x200, 480, seed=42), 43,
                    "Right link reset in noise, lane status read in the first control cycle after it", right=True)
    reset_link_case(os.path.join(cases, "reset_link_left"), noise(0x200, 480, seed=55), 56,
                    "Left link reset in noise, lane status read in the first control cycle after it", right=False)

    drift_case(os.path.join(cases, "drift_lanes"), noise(0x300, 320, seed=64), 65,
               "Noise with the phase of lanes 2, 5, 9 and 14 drifting at 5 and 10 ppm")
    event = with_muon(noise(0x300, 320, seed=64), 0x300 + 200, 1034.6, -0.22)
    drift_case(os.path.join(cases, "drift_muon"), event, 65,
               "A muon in noise with the phase of lanes 2, 5, 9 and 14 drifting", muon=True)

    ecc_case(os.path.join(cases, "ecc_single"), 67, "Single-bit error injected into every RAM class in noise",
             double=False)
    ecc_case(os.path.join(cases, "ecc_double"), 67, "Double-bit error injected into every RAM class in noise",
             double=True)
    ecc_case(os.path.join(cases, "ecc_single_muon"), 67, "Single-bit errors in every RAM class, then a muon",
             double=False, muon=True)

    clock_loss_case(os.path.join(cases, "clock_loss"), 71, "Timing clock stopped for 150 us in noise, then back")
    clock_loss_case(os.path.join(cases, "clock_loss_reconfig"), 75,
                    "Timing clock stopped in noise, reconfiguration requested during the loss", reconfig=True)

    first_enable_case(os.path.join(cases, "enable_noise_muon"), 81,
                      "A muon 6 crossings after the output is first enabled, then noise in crossings 24 to 63")
    enable_muon_case(os.path.join(cases, "enable_muon_sl0"), 83,
                     "A muon of superlayer 0 alone, 6 crossings after the output is first enabled")

    jump_case(os.path.join(cases, "jump_reload"), 93,
              "Noise and muons with two reloads of the crossing counter, one crossing forward and back")
    reload_case(os.path.join(cases, "reload_traffic"), 1,
                "Reloads to reference latency 5 and back to 4 in noise and muons, written by model/make_cases.py")


def long_run(folder, length, seed):
    event = generator.design_background(0, length, seed=seed)
    model = finish(folder, event, scenarios.DEFAULT, f"Design background, {length} crossings, seed {seed}", seed=seed + 1)
    print(dict(model.counter_summary()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=REPO, help="repository root for the committed cases")
    parser.add_argument("--long", metavar="FOLDER", help="write one design-background run here instead")
    parser.add_argument("--crossings", type=int, default=50000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.long:
        long_run(args.long, args.crossings, args.seed)
    else:
        failed = committed(args.root)
        top_level(args.root)
        for problem in failed:
            print(f"make_cases: {problem}", file=sys.stderr)
        return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
