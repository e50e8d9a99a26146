#!/usr/bin/env python3
"""Vote streams for the histogram testbench, and the check of its dump against the way model."""
import argparse
import os
import random
import sys
from collections import Counter
from types import SimpleNamespace

sys.path.insert(0, os.environ.get("HIST_MODEL") or
                os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from dtt import waysim                                   # noqa: E402
from dtt.secded import SECDED64                          # noqa: E402

START = 600        # first stimulus cycle, after the reset and the start-up sweep
SWEEP_CYCLES = (134, 137)


# STIMULUS

class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.used = {}       # cycle -> ports taken

    def word(self, cycle, t0g, pg, layer, mask, port=None, lost=False):
        ports = self.used.setdefault(cycle, set())
        if port is None:
            free = [p for p in range(4) if p not in ports]
            if not free:
                return False
            port = free[0]
        elif port in ports:
            raise ValueError(f"port {port} taken in cycle {cycle}")
        ports.add(port)
        way = waysim.way_of(t0g, pg, layer)
        self.lines.append((cycle, 0, f"V {cycle} {port} {way} {waysim.addr_of(t0g, pg)} "
                                     f"{waysim.turn_of(t0g)} {mask:016x} {t0g} {pg} {layer} {int(lost)}"))
        return True

    def group_ahead(self, cycle, low, high):
        """t0g of a random group whose scan starts low to high cycles after cycle."""
        first = -(-(cycle + low - waysim.SCAN_OFFSET) // 4)
        last = (cycle + high - waysim.SCAN_OFFSET) // 4
        return 2 * self.rng.randint(first, last)

    def mask(self):
        value = 0
        for _ in range(self.rng.randint(1, 6)):
            value |= 1 << self.rng.randrange(64)
        return value

    def command(self, cycle, text):
        self.lines.append((cycle, 1, f"{text.split()[0]} {cycle} {' '.join(text.split()[1:])}".strip()))

    def write(self, path, end):
        self.lines.append((end, 2, f"E {end}"))
        with open(path, "w") as handle:
            for _, _, line in sorted(self.lines):
                handle.write(line + "\n")


def scan_start(t0g):
    return 2 * t0g + waysim.SCAN_OFFSET


def traffic(stream, first, last, rate, low=3, high=45, late_share=0.0):
    for cycle in range(first, last):
        for _ in range(4):
            if stream.rng.random() >= rate:
                continue
            if stream.rng.random() < late_share:
                t0g = stream.group_ahead(cycle, -6, 2)
            else:
                t0g = stream.group_ahead(cycle, low, high)
            stream.word(cycle, t0g, stream.rng.randrange(8), stream.rng.randrange(4), stream.mask())


def case_random(stream, cycles):
    traffic(stream, START, START + cycles, 0.6, late_share=0.03)
    return START + cycles + 200


def case_burst(stream, cycles):
    traffic(stream, START, START + cycles, 1.0, low=3, high=14)
    return START + cycles + 200


def case_hot(stream, cycles):
    # every port on two words of one group far ahead, until the queues fill
    end = START
    for start in range(START, START + cycles, 120):
        t0g = stream.group_ahead(start, 44, 47)
        for cycle in range(start, start + 30):
            for port in range(4):
                stream.word(cycle, t0g, 2 + port % 2, 1, 1 << stream.rng.randrange(64), port=port)
        end = start + 200
    return end


def case_forward(stream, cycles):
    # back-to-back votes to one word of each group on every port, the last ones at the cutoff
    t0g = stream.group_ahead(START, 40, 43)
    for round_ in range(cycles // 8):
        cutoff = scan_start(t0g) - 3
        pg, layer = round_ % 8, (round_ // 8) % 4
        span = 1 + (round_ // 3) % 4
        for h in range(cutoff - span + 1, cutoff + 1):
            for port in range(4):
                stream.word(h, t0g, pg, layer, 1 << stream.rng.randrange(64), port=port)
        t0g += 2
    return scan_start(t0g) + 100


def case_cutoff(stream, cycles):
    # four words handed exactly at the cutoff, pg 0 to 3 or 4 to 7, then four one cycle late
    cycle = START
    round_ = 0
    while cycle < START + cycles:
        t0g = stream.group_ahead(cycle, 20, 23)
        cutoff = scan_start(t0g) - 3
        for pg in range(4 * (round_ % 2), 4 * (round_ % 2) + 4):
            stream.word(cutoff, t0g, pg, (pg + round_) % 4, stream.mask())
            stream.word(cutoff + 1, t0g, pg, (pg + round_ + 2) % 4, stream.mask())
        round_ += 1
        cycle = cutoff + 30
    return cycle + 150


def case_next_turn(stream, cycles):
    # votes for the same groups one ring later, around the scan reads of their words
    cycle = START
    while cycle < START + cycles:
        t0g = stream.group_ahead(cycle, 8, 11)
        start = scan_start(t0g)
        for h in range(start - 2, start + 5):
            for port in range(4):
                pg = stream.rng.randrange(8)
                stream.word(h, t0g + 64, pg, stream.rng.randrange(4), stream.mask(), port=port)
            stream.word(h - 6, t0g, stream.rng.randrange(8), stream.rng.randrange(4), stream.mask())
        cycle = start + 12
    return cycle + 300


def case_ecc(stream, cycles):
    cycle = START
    t0g = stream.group_ahead(cycle, 30, 33)
    # single error, corrected at the scan
    stream.command(cycle, "I 1")
    stream.word(cycle + 1, t0g, 5, 2, 0x0000_00F0_0000_0F00)
    # double error, the word is lost
    cycle += 200
    t0g = stream.group_ahead(cycle, 30, 33)
    stream.command(cycle, "I 2")
    stream.word(cycle + 1, t0g, 3, 1, 0x0101_0000_0000_0001, lost=True)
    # double error, then a second vote reads the lost word as zero
    cycle += 200
    t0g = stream.group_ahead(cycle, 30, 33)
    stream.command(cycle, "I 2")
    stream.word(cycle + 1, t0g, 6, 0, 0x0000_0000_FF00_0000, lost=True)
    stream.word(cycle + 12, t0g, 6, 0, 0x0000_0002_0000_0000)
    # stale words, one read by the scan alone and one by a vote first
    cycle += 200
    t0g = stream.group_ahead(cycle, 60, 63)
    for pg, layer, vote in ((1, 3, False), (4, 2, True)):
        way = waysim.way_of(t0g, pg, layer)
        stale = SECDED64.encode(0x8000_0000_0000_8001, 1 - waysim.turn_of(t0g))
        stream.command(cycle + pg, f"P {way} {waysim.addr_of(t0g, pg)} {stale:018x}")
        if vote:
            stream.word(cycle + 20, t0g, pg, layer, 0x0000_0400_0000_0000)
    # traffic around, with no other vote in flight at the injections
    return cycle + 300


def case_sweep(stream, cycles):
    cycle = START
    for phase in range(4):
        traffic(stream, cycle, cycle + 300, 0.3)
        clear = cycle + 316
        clear += (phase - (clear - waysim.SCAN_OFFSET)) % 4
        stream.command(clear, "C")
        traffic(stream, clear, clear + 400, 0.3)
        cycle = clear + 400
    return cycle + 200


CASES = {"random": case_random, "burst": case_burst, "hot": case_hot, "forward": case_forward,
         "cutoff": case_cutoff, "next_turn": case_next_turn, "ecc": case_ecc, "sweep": case_sweep}


# CHECK

def read_stim(path):
    words, commands = [], []
    for line in open(path):
        fields = line.split()
        if fields[0] == "V":
            cycle, port, way, addr, turn = (int(f) for f in fields[1:6])
            words.append(SimpleNamespace(cycle=cycle, port=port, way=way, addr=addr, turn=turn,
                                         mask=int(fields[6], 16), t0g=int(fields[7]), pg=int(fields[8]),
                                         layer=int(fields[9]), lost=fields[10] == "1"))
        else:
            commands.append((fields[0], int(fields[1])))
    words.sort(key=lambda w: (w.cycle, w.port))
    return words, commands


def read_dump(path):
    dump = {"S": {}, "D": [], "W": [], "B": [], "F": None, "PASS": False}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "S":
            cycle, way = int(fields[1]), int(fields[2])
            dump["S"][(cycle, way)] = (int(fields[3]), int(fields[4]), int(fields[5]), int(fields[6], 16))
        elif fields[0] == "D":
            dump["D"].append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "W":
            dump["W"].append(int(fields[1]))
        elif fields[0] == "B":
            dump["B"].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "F":
            dump["F"] = {k: int(v) for k, v in (f.split("=") for f in fields[1:])}
        elif fields[0] == "DONE":
            dump["PASS"] = fields[1] == "0"
    return dump


def expected_scan(landed, skip=lambda cycle: False):
    flags = {}
    for word in landed:
        if word.lost:
            continue
        key = (waysim.read_cycle(word.t0g, word.pg) + 3, word.way)
        if skip(key[0]):
            continue
        entry = flags.setdefault(key, [word.t0g % 4096, word.pg, word.layer, 0])
        entry[3] |= word.mask
    return {key: tuple(value) for key, value in flags.items() if value[3]}


def check(stim, dump_path, cutoff_lands=False):
    words, commands = read_stim(stim)
    dump = read_dump(dump_path)
    if dump["F"] is None:
        return ["the dump has no final line, the simulation did not finish"], ""
    errors = []

    # segments between sweeps, each replayed with empty queues
    sweeps = dump["B"]
    clears = [cycle for name, cycle in commands if name == "C"]
    if [start for start, _ in sweeps] != clears:
        return [f"sweeps requested in cycles {clears}, seen {sweeps}"], ""
    expected, drops, landed_all = {}, Counter(), []
    edges = [None] + sweeps + [None]
    for before, after in zip(edges[:-1], edges[1:]):
        first = before[1] if before else -1
        last = after[0] if after else float("inf")
        segment = [w for w in words if first < w.cycle < last]
        landed, counts = waysim.land(segment)
        landed_all += landed
        drops.update(counts)
        # a scan word whose D stage falls in the sweep leaves as zero
        masked = (lambda c: after[0] + 2 <= c <= after[1] + 1) if after else (lambda c: False)
        expected.update(expected_scan(landed, masked))
    swept = sum(1 for w in words for start, end in sweeps if start <= w.cycle <= end)

    seen = dump["S"]
    for key in sorted(set(expected) | set(seen)):
        if expected.get(key) != seen.get(key):
            errors.append(f"cycle {key[0]} way {key[1]}: scan {seen.get(key)} expected {expected.get(key)}")
    rtl = Counter()
    for _, late, full in dump["D"]:
        rtl["late"] += late
        rtl["full"] += full
    for cause in ("late", "full"):
        if rtl[cause] != drops[cause]:
            errors.append(f"{cause} drops: RTL {rtl[cause]}, model {drops[cause]}")
    if len(dump["W"]) != swept:
        errors.append(f"votes during sweeps: RTL {len(dump['W'])}, stimulus {swept}")
    for start, end in sweeps:
        if not SWEEP_CYCLES[0] <= end - start <= SWEEP_CYCLES[1]:
            errors.append(f"sweep from cycle {start} busy for {end - start} cycles")
    at_cutoff = [w for w in words if scan_start(w.t0g) - 3 == w.cycle]
    landed_ids = {id(w) for w in landed_all}
    on_time = sum(1 for w in at_cutoff if id(w) in landed_ids)
    if cutoff_lands and on_time != len(at_cutoff):
        errors.append(f"only {on_time} of {len(at_cutoff)} words handed at the cutoff land")
    if not dump["PASS"]:
        errors.append("the testbench reported errors of its own")
    summary = (f"{len(words)} words, {len(landed_all)} landed, {len(expected)} scan words with flags, "
               f"late {drops['late']}, full {drops['full']}, swept {swept}, "
               f"at the cutoff {on_time}/{len(at_cutoff)}, events {dump['F']}")
    return errors, summary


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    make = sub.add_parser("make")
    make.add_argument("case", choices=sorted(CASES))
    make.add_argument("seed", type=int)
    make.add_argument("stim")
    make.add_argument("--cycles", type=int, default=6000)
    test = sub.add_parser("check")
    test.add_argument("stim")
    test.add_argument("dump")
    test.add_argument("--expect", default="", help="event counts that must match, name=count,...")
    test.add_argument("--cutoff-lands", action="store_true", help="every word handed at the cutoff must land")
    test.add_argument("--cover", default="", help="event counts that must not be zero, name,...")
    args = parser.parse_args()

    if args.command == "make":
        stream = Stream(args.seed)
        end = CASES[args.case](stream, args.cycles)
        stream.write(args.stim, end)
        return 0

    errors, summary = check(args.stim, args.dump, args.cutoff_lands)
    dump = read_dump(args.dump)
    for item in filter(None, args.expect.split(",")):
        name, value = item.split("=")
        if dump["F"] is None or dump["F"].get(name) != int(value):
            errors.append(f"event {name}: {dump['F'] and dump['F'].get(name)}, expected {value}")
    for name in filter(None, args.cover.split(",")):
        if dump["F"] is None or not dump["F"].get(name):
            errors.append(f"{name} never seen")
    for error in errors[:20]:
        print("ERROR", error)
    if len(errors) > 20:
        print(f"ERROR ... {len(errors) - 20} more")
    print(summary)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
