#!/usr/bin/env python3
"""Vote streams for the histogram testbench, and the check of its dump against the way model."""
import argparse
import os
import random
import sys
from types import SimpleNamespace

sys.path.insert(0, os.environ.get("HIST_MODEL") or
                os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from dtt import tablepath                                # noqa: E402
from dtt.secded import SECDED64                          # noqa: E402

START = 600        # first stimulus cycle, after the reset and the start-up sweep
SWEEP_CYCLES = (134, 137)
N_PORT = tablepath.N_PORT
LEAD = tablepath.LEAD


def turn_of(t0g):
    return (t0g >> 6) & 1


def legal(cycle, t0g, pg, layer):
    """The issue rule: the way is free in the cycle, which lies 1 to LEAD cycles before the read."""
    way = tablepath.way_of(t0g, pg, layer)
    return way >> 3 != tablepath.scan_half(cycle) and 0 < tablepath.read_cycle(t0g, pg) - cycle <= LEAD


# STIMULUS

class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.used = {}       # cycle -> ports taken

    def word(self, cycle, t0g, pg, layer, mask, lost=False, port=None, fate=None):
        """Hand the word over on the port of its way, if that port is free in the cycle. The fate is
        0 for a word that lands, 1 for one lost to an injected error, 2 for one the RTL must refuse."""
        way = tablepath.way_of(t0g, pg, layer)
        port = way % N_PORT if port is None else port
        ports = self.used.setdefault(cycle, set())
        if port in ports:
            return False
        ports.add(port)
        fate = int(lost) if fate is None else fate
        self.lines.append((cycle, 0, f"V {cycle} {port} {way} {tablepath.address_of(t0g, pg)} "
                                     f"{turn_of(t0g)} {mask:016x} {t0g} {pg} {layer} {fate}"))
        return True

    def word_from(self, cycle, t0g, pg, layer, mask, lost=False, step=1):
        """Hand the word over in the first legal cycle with its port free, from cycle on (step 1) or
        back from it (step -1). Returns the cycle, or None when there is none."""
        read = tablepath.read_cycle(t0g, pg)
        while 0 < read - cycle <= LEAD:
            if legal(cycle, t0g, pg, layer) and self.word(cycle, t0g, pg, layer, mask, lost):
                return cycle
            cycle += step
        return None

    def choices(self, cycle, port, t0g):
        """(pg, layer) of the words of group t0g that port may hand over in the cycle."""
        found = []
        for pg in range(8):
            for layer in range(4):
                if tablepath.way_of(t0g, pg, layer) % N_PORT == port and legal(cycle, t0g, pg, layer):
                    found.append((pg, layer))
        return found

    def group_ahead(self, cycle, low, high):
        """t0g of a random group whose scan starts low to high cycles after cycle."""
        first = -(-(cycle + low - tablepath.SCAN_OFFSET) // 4)
        last = (cycle + high - tablepath.SCAN_OFFSET) // 4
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
    return 2 * t0g + tablepath.SCAN_OFFSET


def last_free(t0g, pg, layer):
    """Last cycle before the read of the word in which its way is free."""
    cycle = tablepath.read_cycle(t0g, pg) - 1
    while not legal(cycle, t0g, pg, layer):
        cycle -= 1
    return cycle


def traffic(stream, first, last, rate, low=3, high=45, close_share=0.0):
    for cycle in range(first, last):
        for port in range(N_PORT):
            if stream.rng.random() >= rate:
                continue
            if stream.rng.random() < close_share:
                t0g = stream.group_ahead(cycle, -3, 3)
            else:
                t0g = stream.group_ahead(cycle, low, high)
            options = stream.choices(cycle, port, t0g)
            if options:
                pg, layer = stream.rng.choice(options)
                stream.word(cycle, t0g, pg, layer, stream.mask())


def case_random(stream, cycles):
    traffic(stream, START, START + cycles, 0.3, close_share=0.03)
    return START + cycles + 200


def case_burst(stream, cycles):
    traffic(stream, START, START + cycles, 1.0, low=3, high=14)
    return START + cycles + 200


def case_hot(stream, cycles):
    # every port in every cycle on the words of one group
    end = START
    for start in range(START, START + cycles, 120):
        t0g = stream.group_ahead(start, 44, 47)
        for cycle in range(start, start + 30):
            for port in range(N_PORT):
                options = stream.choices(cycle, port, t0g)
                if options:
                    pg, layer = stream.rng.choice(options)
                    stream.word(cycle, t0g, pg, layer, 1 << stream.rng.randrange(64))
        end = start + 200
    return end


def case_forward(stream, cycles):
    # one word of each group voted in the last one to four free cycles of its way before its read
    t0g = stream.group_ahead(START, 40, 43)
    for round_ in range(cycles // 8):
        pg, layer = round_ % 8, (round_ // 8) % 4
        span = 1 + (round_ // 3) % 4
        cycle = last_free(t0g, pg, layer)
        for _ in range(span):
            handed = stream.word_from(cycle, t0g, pg, layer, 1 << stream.rng.randrange(64), step=-1)
            if handed is None:
                break
            cycle = handed - 1
        t0g += 2
    return scan_start(t0g) + 100


def case_last(stream, cycles):
    # every word of a group in the last free cycle of its way, and again in the free cycle before
    cycle = START
    round_ = 0
    while cycle < START + cycles:
        t0g = stream.group_ahead(cycle, 20, 23)
        for pg in range(8):
            layer = (pg + round_) % 4
            handed = stream.word_from(last_free(t0g, pg, layer), t0g, pg, layer, stream.mask(), step=-1)
            if handed is not None:
                stream.word_from(handed - 1, t0g, pg, layer, stream.mask(), step=-1)
        round_ += 1
        cycle = scan_start(t0g) + 27
    return cycle + 150


def first_free(t0g, pg, layer):
    """First cycle within LEAD cycles of the read of the word in which its way is free."""
    cycle = tablepath.read_cycle(t0g, pg) - LEAD
    while not legal(cycle, t0g, pg, layer):
        cycle += 1
    return cycle


def case_first(stream, cycles):
    # every word of a group in the first free cycle of its way within the lead, and again in the next
    cycle = START
    round_ = 0
    while cycle < START + cycles:
        t0g = stream.group_ahead(cycle, 50, 53)
        for pg in range(8):
            layer = (pg + round_) % 4
            handed = stream.word_from(first_free(t0g, pg, layer), t0g, pg, layer, stream.mask())
            if handed is not None:
                stream.word_from(handed + 1, t0g, pg, layer, stream.mask())
        round_ += 1
        cycle = scan_start(t0g) + 27
    return cycle + 150


def case_ecc(stream, cycles):
    cycle = START
    t0g = stream.group_ahead(cycle, 30, 33)
    # single error, corrected at the scan
    stream.command(cycle, "I 1")
    stream.word_from(cycle + 1, t0g, 5, 2, 0x0000_00F0_0000_0F00)
    # double error, the word is lost
    cycle += 200
    t0g = stream.group_ahead(cycle, 30, 33)
    stream.command(cycle, "I 2")
    stream.word_from(cycle + 1, t0g, 3, 1, 0x0101_0000_0000_0001, lost=True)
    # double error, then a second vote reads the lost word as zero
    cycle += 200
    t0g = stream.group_ahead(cycle, 30, 33)
    stream.command(cycle, "I 2")
    stream.word_from(cycle + 1, t0g, 6, 0, 0x0000_0000_FF00_0000, lost=True)
    stream.word_from(cycle + 12, t0g, 6, 0, 0x0000_0002_0000_0000)
    # stale words, one read by the scan alone and one by a vote first
    cycle += 200
    t0g = stream.group_ahead(cycle, 60, 63)
    for pg, layer, vote in ((1, 3, False), (4, 2, True)):
        way = tablepath.way_of(t0g, pg, layer)
        stale = SECDED64.encode(0x8000_0000_0000_8001, 1 - turn_of(t0g))
        stream.command(cycle + pg, f"P {way} {tablepath.address_of(t0g, pg)} {stale:018x}")
        if vote:
            stream.word_from(cycle + 20, t0g, pg, layer, 0x0000_0400_0000_0000)
    return cycle + 300


def case_refuse(stream, cycles):
    # words against the issue rule among legal traffic, with the assertions off
    stream.command(START, "A")
    traffic(stream, START, START + cycles, 0.1)
    kinds = ("port", "scan", "after", "early", "far")
    for index, cycle in enumerate(range(START + 10, START + cycles, 23)):
        kind = kinds[index % len(kinds)]
        for _ in range(50):
            t0g = stream.group_ahead(cycle, -20, LEAD + 8)
            pg, layer = stream.rng.randrange(8), stream.rng.randrange(4)
            way = tablepath.way_of(t0g, pg, layer)
            ahead = tablepath.read_cycle(t0g, pg) - cycle
            free = way >> 3 != tablepath.scan_half(cycle)
            if kind == "port" and free and 0 < ahead <= LEAD:
                port = (way + 1 + stream.rng.randrange(N_PORT - 1)) % N_PORT
            elif kind == "scan" and not free and 0 <= ahead <= LEAD:
                port = None
            elif kind == "after" and free and ahead < 0:
                port = None
            elif kind == "early" and free and 0 <= ahead:
                t0g += 64
                port = None
            elif kind == "far" and free and LEAD < ahead <= LEAD + 8:
                port = None
            else:
                continue
            if stream.word(cycle, t0g, pg, layer, stream.mask(), port=port, fate=2):
                break
    return START + cycles + 200


def case_sweep(stream, cycles):
    cycle = START
    for phase in range(4):
        traffic(stream, cycle, cycle + 300, 0.15)
        clear = cycle + 316
        clear += (phase - (clear - tablepath.SCAN_OFFSET)) % 4
        stream.command(clear, "C")
        traffic(stream, clear, clear + 400, 0.15)
        cycle = clear + 400
    return cycle + 200


CASES = {"random": case_random, "burst": case_burst, "hot": case_hot, "forward": case_forward,
         "last": case_last, "first": case_first, "ecc": case_ecc, "refuse": case_refuse,
         "sweep": case_sweep}


# CHECK

def read_stim(path):
    words, commands = [], []
    for line in open(path):
        fields = line.split()
        if fields[0] == "V":
            cycle, port, way, addr, turn = (int(f) for f in fields[1:6])
            words.append(SimpleNamespace(cycle=cycle, port=port, way=way, addr=addr, turn=turn,
                                         mask=int(fields[6], 16), t0g=int(fields[7]), pg=int(fields[8]),
                                         layer=int(fields[9]), lost=fields[10] == "1",
                                         refused=fields[10] == "2"))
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
            dump["D"].append((int(fields[1]), int(fields[2])))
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
        key = (tablepath.read_cycle(word.t0g, word.pg) + 3, word.way)
        if skip(key[0]):
            continue
        entry = flags.setdefault(key, [word.t0g % 4096, word.pg, word.layer, 0])
        entry[3] |= word.mask
    return {key: tuple(value) for key, value in flags.items() if value[3]}


def check(stim, dump_path):
    words, commands = read_stim(stim)
    dump = read_dump(dump_path)
    if dump["F"] is None:
        return ["the dump has no final line, the simulation did not finish"], ""
    errors = []

    # the port and the ring window, which tablepath.land leaves to the vote path
    bad = [w for w in words if w.refused]
    words = [w for w in words if not w.refused]
    for word in words:
        if word.port != word.way % N_PORT:
            errors.append(f"cycle {word.cycle}: word for way {word.way} on port {word.port}")
        if tablepath.read_cycle(word.t0g, word.pg) - word.cycle > LEAD:
            errors.append(f"cycle {word.cycle}: word for group {word.t0g} more than {LEAD} cycles before its read")

    # segments between sweeps
    sweeps = dump["B"]
    clears = [cycle for name, cycle in commands if name == "C"]
    if [start for start, _ in sweeps] != clears:
        return [f"sweeps requested in cycles {clears}, seen {sweeps}"], ""
    expected, landed_all = {}, []
    edges = [None] + sweeps + [None]
    for before, after in zip(edges[:-1], edges[1:]):
        first = before[1] if before else -1
        last = after[0] if after else float("inf")
        segment = [w for w in words if first < w.cycle < last]
        try:
            landed, _ = tablepath.land(segment)
        except ValueError as error:
            errors.append(f"the stream breaks the issue rule: {error}")
            landed = []
        landed_all += landed
        # a scan word whose D stage falls in the sweep leaves as zero
        masked = (lambda c: after[0] + 2 <= c <= after[1] + 1) if after else (lambda c: False)
        expected.update(expected_scan(landed, masked))
    swept = sum(1 for w in words for start, end in sweeps if start <= w.cycle <= end)

    refused = sum(count for _, count in dump["D"])
    if refused != len(bad):
        errors.append(f"the RTL refused {refused} words, the stimulus has {len(bad)} against the rule")

    seen = dump["S"]
    for key in sorted(set(expected) | set(seen)):
        if expected.get(key) != seen.get(key):
            errors.append(f"cycle {key[0]} way {key[1]}: scan {seen.get(key)} expected {expected.get(key)}")
    if len(dump["W"]) != swept:
        errors.append(f"votes during sweeps: RTL {len(dump['W'])}, stimulus {swept}")
    for start, end in sweeps:
        if not SWEEP_CYCLES[0] <= end - start <= SWEEP_CYCLES[1]:
            errors.append(f"sweep from cycle {start} busy for {end - start} cycles")
    last = sum(1 for w in words if w.cycle == last_free(w.t0g, w.pg, w.layer))
    if not dump["PASS"]:
        errors.append("the testbench reported errors of its own")
    summary = (f"{len(words)} words, {len(landed_all)} landed, {len(expected)} scan words with flags, "
               f"swept {swept}, in the last free cycle {last}, refused {refused}, events {dump['F']}")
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
    test.add_argument("--cover", default="", help="event counts that must not be zero, name,...")
    args = parser.parse_args()

    if args.command == "make":
        stream = Stream(args.seed)
        end = CASES[args.case](stream, args.cycles)
        stream.write(args.stim, end)
        return 0

    errors, summary = check(args.stim, args.dump)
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
