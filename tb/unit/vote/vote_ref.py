#!/usr/bin/env python3
"""Case writer and checker of the vote generator testbench, against model/dtt/tablepath.py."""

import argparse
import random
import sys
from collections import Counter, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dtt import generator                     # noqa: E402
from dtt.lanes import Hit                      # noqa: E402
from dtt.tablepath import (TablePath, read_cycle, scan_half, N_OWN, URGENT,  # noqa: E402
                           SELECT_TO_ISSUE)
from dtt.votepath import release_cycle, way_of, word_mask  # noqa: E402

CASES = ROOT / "tests" / "cases" / "vote"

H_CMD, W_CMD, R_CMD, I_CMD, X_CMD, READY, BX0, END, EXPECT, NOMODEL = range(1, 11)
EVENTS = ("late pair", "overflow", "corrected", "uncorrectable", "dropped word", "hit", "late release",
          "scrub write-back")


# PROJECTION TABLE

def read_table():
    halves = []
    for name in ("projection_ram0.mem", "projection_ram1.mem"):
        words = [line.split("//")[0].strip() for line in (ROOT / "rtl" / "gen" / name).read_text().splitlines()]
        halves.append([int(w, 16) & ((1 << 56) - 1) for w in words if w])
    return [lo | (hi << 56) for lo, hi in zip(*halves)]


# CASE FILES
# Stamps and starts are written unwrapped and the testbench keeps their low 12 bits.

def line(code, cycle=0, args=(), data=0):
    args = list(args) + [0] * (6 - len(args))
    return f"{code} {cycle} " + " ".join(str(a) for a in args) + f" {data:028x}\n"


def lane_of(layer, column):
    return 2 * layer + (column >= 32)


def front_end(hits):
    """Lane starts: a hit is ready at its start and a lane carries one hit per two crossings."""
    free = {}
    for h in sorted(hits, key=lambda h: (h["start"], h["stamp"], h["layer"], h["column"])):
        lane = lane_of(h["layer"], h["column"])
        h["start"] = max(h["start"], free.get(lane, -99))
        free[lane] = h["start"] + 2
    return hits


def hit_lines(hits, bx0, rng=None, early=(1, 10), late=()):
    """One line per hit at its arrival cycle: some cycles before its release, or after it for the
    hits listed in late."""
    text = ""
    rows = []
    for index, h in enumerate(hits):
        release = release_cycle(h["start"]) - 2 * bx0
        if index in late:
            arrival = release + 3
        elif rng is None:
            arrival = release - early[0]
        else:
            arrival = release - rng.randint(*early)
        rows.append((arrival, index, h))
    lane_last = {}
    for row in sorted(rows, key=lambda r: (r[2]["start"], r[1])):
        lane = lane_of(row[2]["layer"], row[2]["column"])
        if row[1] not in late:
            row_arrival = max(row[0], lane_last.get(lane, -99))
            rows[rows.index(row)] = (row_arrival, row[1], row[2])
            lane_last[lane] = row_arrival
    for arrival, _, h in sorted(rows, key=lambda r: (r[0], r[2]["start"], r[1])):
        text += line(H_CMD, arrival, (lane_of(h["layer"], h["column"]), h["layer"], h["column"], h["stamp"],
                                      h["fine"], h["start"]))
    return text


def track(t0, column, drifts, rng, delay=5, layers=range(4)):
    hits = []
    for layer, k in zip(layers, drifts):
        stamp = t0 + k
        hits.append(dict(layer=layer, column=column, stamp=stamp, fine=rng.randrange(32), start=stamp + delay))
    return hits


def case_random(seed=1, bx0=100):
    rng = random.Random(seed)
    hits = []
    for _ in range(170):
        t0 = rng.randrange(bx0 + 20, bx0 + 700)
        column = rng.choice([rng.randrange(1, 20), rng.randrange(28, 36), rng.randrange(44, 63)])
        for layer in range(4):
            if rng.random() < 0.85:
                stamp = t0 + rng.randrange(16)
                delay = rng.randrange(1, 6) if rng.random() < 0.9 else rng.randrange(6, 30)
                hits.append(dict(layer=layer, column=min(63, max(0, column + rng.randrange(-1, 2))),
                                 stamp=stamp, fine=rng.randrange(32), start=stamp + delay))
    for _ in range(150):
        stamp = rng.randrange(bx0 + 20, bx0 + 700)
        hits.append(dict(layer=rng.randrange(4), column=rng.randrange(64), stamp=stamp,
                         fine=rng.randrange(32), start=stamp + rng.randrange(1, 6)))
    for base in (200, 400):                          # a crowded cell for the store cap
        for j in range(4):
            hits.append(dict(layer=2, column=17, stamp=bx0 + base + 3 * j, fine=5, start=bx0 + base + 3 * j + 1))
    front_end(hits)
    return line(BX0, args=(bx0,)) + hit_lines(hits, bx0, random.Random(seed + 10)) + line(END, 1800)


def case_lane_order(order):
    """The same hits as lane_order_a, arriving in another order of lanes."""
    rng = random.Random(4)
    bx0 = 300
    hits = []
    for m in range(40):
        t0 = bx0 + 20 + 9 * m
        hits += track(t0, rng.randrange(2, 62), [rng.randrange(16) for _ in range(4)], rng,
                      delay=rng.randrange(1, 6))
    for _ in range(60):
        stamp = rng.randrange(bx0 + 20, bx0 + 380)
        hits.append(dict(layer=rng.randrange(4), column=rng.randrange(64), stamp=stamp, fine=rng.randrange(32),
                         start=stamp + rng.randrange(1, 6)))
    front_end(hits)
    arrival_rng = random.Random(10 if order == "a" else 11)
    early = (1, 2) if order == "a" else (1, 9)
    return line(BX0, args=(bx0,)) + hit_lines(hits, bx0, arrival_rng, early) + line(END, 900)


def case_muon_last_slot():
    """A clean muon whose crossing is the last slot of its group, every hit at the front-end bound."""
    rng = random.Random(5)
    bx0 = 1000
    t0 = 1041                                        # group 1040, slot 1
    hits = track(t0, 20, (3, 12, 5, 14), rng, delay=5)
    return (line(BX0, args=(bx0,)) + hit_lines(hits, bx0) + line(EXPECT, args=(4, 0, 0)) + line(END, 300))


def case_five_hits():
    """Five hits with one start, the last in (S, lane) order a drift-16 hit of a group's last slot."""
    rng = random.Random(6)
    bx0 = 2000
    t0 = 2041
    start = t0 + 15 + 4                              # at the deadline of group 2040
    hits = [dict(layer=0, column=40, stamp=t0 + 6, fine=rng.randrange(32), start=start),
            dict(layer=1, column=40, stamp=t0 + 9, fine=rng.randrange(32), start=start),
            dict(layer=2, column=41, stamp=t0 + 2, fine=rng.randrange(32), start=start),
            dict(layer=0, column=12, stamp=t0 + 4, fine=rng.randrange(32), start=start),
            dict(layer=3, column=40, stamp=t0 + 15, fine=31, start=start)]
    return line(BX0, args=(bx0,)) + hit_lines(hits, bx0) + line(END, 300)


def generated(event, seed, bx0, end):
    """Superlayer 0 of a generated event, with the front end's lane starts."""
    generator.schedule(event, seed)
    hits = [dict(layer=h.layer, column=h.column, stamp=h.stamp, fine=h.fine, start=h.start)
            for h in event.hits if h.sl == 0]
    return line(BX0, args=(bx0,)) + hit_lines(hits, bx0, random.Random(seed)) + line(END, end)


def case_burst(seed=2):
    """Every lane of the superlayer full for 16 crossings, as in the model's burst runs."""
    return generated(generator.full_lane_burst(700, 200, 760, seed, superlayers=(0,)), seed, 740, 500)


def case_background(seed=3):
    """The design background over 1,000 crossings."""
    return generated(generator.design_background(1000, 1080, seed), seed, 1000, 2300)


def case_widen():
    rng = random.Random(7)
    bx0 = 4080
    hits = []
    for base in (4090, 5100):                         # across the wrap of the stamp, then again
        for layer, offset in enumerate((0, 3, 6, 9)):
            stamp = base + offset
            hits.append(dict(layer=layer, column=10, stamp=stamp, fine=rng.randrange(32), start=stamp + 1 + layer))
    return line(BX0, args=(bx0,)) + hit_lines(hits, bx0, rng) + line(END, 2 * (5100 - bx0) + 300)


def case_aging():
    """Neighbours of stored hits arriving exactly 4096 and 8192 crossings later must not pair."""
    rng = random.Random(8)
    bx0 = 60
    hits = [dict(layer=0, column=5, stamp=100, fine=4, start=102),
            dict(layer=1, column=5, stamp=108, fine=9, start=110)]
    for turn in (1, 2):
        base = 100 + 4096 * turn
        hits.append(dict(layer=2, column=5, stamp=base, fine=12, start=base + 2))
        hits.append(dict(layer=3, column=6, stamp=base + 20, fine=3, start=base + 21))
    return line(BX0, args=(bx0,)) + hit_lines(hits, bx0, rng) + line(END, 2 * (100 + 8192 + 60 - bx0))


def case_late():
    """Two hits that reach the unit three cycles after their release cycle."""
    rng = random.Random(9)
    bx0 = 500
    hits = track(541, 30, (2, 7, 11, 4), rng, delay=3)
    hits.append(dict(layer=0, column=50, stamp=560, fine=3, start=563))
    return (line(BX0, args=(bx0,)) + hit_lines(hits, bx0, late=(1, 4)) + line(EXPECT, args=(6, 2, 2))
            + line(NOMODEL) + line(END, 300))


def case_scrub(seed=3):
    rng = random.Random(seed)
    table = read_table()
    bx0 = 0
    text = line(BX0, args=(bx0,))
    cycle = 30
    # reload the whole table, reversing the fine-time order within each layer, while the scrubber runs
    for addr in range(128):
        text += line(W_CMD, cycle, (addr,), table[(addr & ~31) | (31 - (addr & 31))])
        cycle += rng.randrange(1, 6)
    # single error on a word, then a bus write right after the scrub read of it
    text += line(I_CMD, cycle, (1,)) + line(W_CMD, cycle + 1, (5,), table[5])
    text += line(X_CMD, cycle + 2, (5,), table[(5 & ~31) | (31 - 5)])
    cycle += 2000
    # single error left to the scrubber
    text += line(I_CMD, cycle, (1,)) + line(W_CMD, cycle + 1, (9,), table[(9 & ~31) | (31 - 9)])
    cycle += 2000
    for addr in range(128):
        text += line(R_CMD, cycle + 2 * addr, (addr,))
    cycle += 300
    stamp = cycle // 2 + 5
    hits = [dict(layer=layer, column=33, stamp=stamp, fine=fine, start=stamp + 1 + j)
            for j, (layer, fine) in enumerate(((0, 3), (1, 3), (2, 30), (3, 9)))]
    return (text + hit_lines(hits, bx0) + line(EXPECT, args=(7, 1, 1000)) + line(EXPECT, args=(2, 0, 1000))
            + line(END, cycle + 100))


def case_ecc():
    table = read_table()
    bx0 = 0
    text = line(BX0, args=(bx0,))
    # single error on {layer 1, fine 7}, used by released hits and by widenings
    text += line(I_CMD, 30, (1,)) + line(W_CMD, 31, (39,), table[39])
    hits = []
    for j in range(6):
        stamp = 40 + 3 * j
        hits.append(dict(layer=1 if j < 3 else 2, column=40 + 4 * (j % 3), stamp=stamp, fine=7, start=stamp + 1))
    text += hit_lines(hits, bx0)
    # double error on {layer 3, fine 0}, seen by the read back and the scrubber
    text += line(I_CMD, 600, (2,)) + line(W_CMD, 601, (96,), table[96])
    text += line(R_CMD, 610, (96,)) + line(R_CMD, 620, (39,))
    text += line(W_CMD, 3000, (96,), table[96]) + line(R_CMD, 3010, (96,))
    return (text + line(EXPECT, args=(2, 1, 1000)) + line(EXPECT, args=(3, 2, 1000))
            + line(EXPECT, args=(7, 1, 1000)) + line(END, 3100))


# DIRECTED CASES
# Each case is run through the model when it is written, and gen fails when the situation that the
# case was written for no longer occurs.

def tracks(columns, stamp, drifts, fine, delay=1):
    hits = []
    for k, column in enumerate(columns):
        for layer, drift in enumerate(drifts):
            hits.append(dict(layer=layer, column=column, stamp=stamp + drift, fine=fine(k, layer),
                             start=stamp + drift + delay))
    return hits


def directed(hits, bx0, end, text=""):
    front_end(hits)
    return line(BX0, args=(bx0,)) + text + hit_lines(hits, bx0) + line(END, end)


def case_table_full():
    """Twelve tracks at once, more own and widening jobs than the table has places."""
    hits = tracks(range(2, 64, 5), 300, (0, 8, 4, 12), lambda k, layer: (7 * k + 3 * layer) % 32)
    return directed(hits, 280, 300)


def case_port_race():
    """Four tracks over the eight position groups, then two late pairs whose first words are urgent."""
    hits = tracks((8, 24, 40, 56), 500, (0, 8, 4, 12), lambda k, layer: (5 * k + 9 * layer) % 32)
    for column, fine in ((12, 3), (44, 20)):
        hits += [dict(layer=0, column=column, stamp=512, fine=fine, start=518),
                 dict(layer=1, column=column, stamp=512, fine=fine, start=520)]
    return directed(hits, 480, 300)


def case_drops():
    """Widenings whose first group is past its read when they enter, then six tracks in position groups 2
    and 6, whose words share ways (layer l in group 2 with layer l + 2 in group 6), until words wait past
    their read."""
    hits = []
    for column, stamp in ((4, 600), (36, 610)):
        hits += [dict(layer=2, column=column, stamp=stamp, fine=11, start=stamp + 1),
                 dict(layer=3, column=column, stamp=stamp + 2, fine=11, start=stamp + 20)]
    hits += tracks((17, 19, 21, 49, 51, 53), 640, (0, 8, 4, 12), lambda k, layer: (3 * k + 7 * layer) % 32)
    return directed(hits, 590, 300)


EDGE_COLUMNS = (0, 7, 8, 56, 63)


def case_edge_columns():
    """Four-layer tracks at the plane's edges and at both sides of the first position group boundary."""
    hits = []
    for k, column in enumerate(EDGE_COLUMNS):
        hits += tracks((column,), 800 + 40 * k, (0, 8, 4, 12), lambda _, layer: (11 * k + 5 * layer) % 32)
    return directed(hits, 780, 500)


BAD_ENTRY = (2 << 5) | 13


def case_empty_bad():
    """Hits whose low position group is never reached, and hits whose table entry is uncorrectable, in
    own and widening places."""
    table = read_table()
    text = line(I_CMD, 20, (2,)) + line(W_CMD, 21, (BAD_ENTRY,), table[BAD_ENTRY])
    hits = [dict(layer=1, column=8, stamp=1000, fine=4, start=1001),
            dict(layer=3, column=8, stamp=1006, fine=17, start=1007),
            dict(layer=2, column=8, stamp=1003, fine=13, start=1010),
            dict(layer=2, column=40, stamp=1020, fine=13, start=1021),
            dict(layer=0, column=40, stamp=1024, fine=9, start=1025),
            dict(layer=1, column=41, stamp=1030, fine=22, start=1031)]
    return (directed(hits, 990, 400, text) + line(EXPECT, args=(2, 0, 0)) + line(EXPECT, args=(3, 3, 1000)))


def case_partners():
    """A hit with a partner in every place around it, of which the six closest in time gain crossings, after
    pairs that follow unpaired hits."""
    hits = []
    for j, column in enumerate((4, 12, 20)):
        hits += [dict(layer=0, column=column, stamp=1200 + j, fine=j, start=1201 + j),
                 dict(layer=1, column=column, stamp=1200 + j, fine=j + 8, start=1201 + j)]
    for column in (30, 31, 32):
        for place in range(2):
            hits += [dict(layer=1, column=column, stamp=1230, fine=3 + place, start=1231),
                     dict(layer=2, column=column, stamp=1230, fine=11 + place, start=1231),
                     dict(layer=3, column=column, stamp=1237, fine=19 + place, start=1238)]
    hits.append(dict(layer=0, column=31, stamp=1240, fine=16, start=1245))
    return directed(hits, 1190, 300)


class ModelPath(TablePath):
    """TablePath with a set of uncorrectable table entries, whose words win their ports and are not
    issued, as words with an empty mask."""

    def __init__(self, sl, table=None, bad=()):
        super().__init__(sl, table)
        self.bad = set(bad)

    def fields(self, hit):
        if (hit.layer << 5) | hit.fine in self.bad:
            return [(1, 31, -2, 31)] * 8          # every range empty
        return super().fields(hit)


class TracedPath(ModelPath):
    """ModelPath that records what the directed cases are written to drive. It repeats the offer rules
    of the pick to see who competed, and stops when the model's pick took other words."""

    def __init__(self, sl, table=None, bad=()):
        super().__init__(sl, table, bad)
        self.trace = Counter()
        self.partners = []                          # (hit, partners, widenings) per paired hit
        self.occupied = (set(), set())              # places held at the start of the last two cycles
        self.waited = {}
        self.cycle = None

    def free_place(self, table, first, end):
        place = TablePath.free_place(table, first, end)
        if place is None:
            kind = "own" if first == 0 else "widen"
            self.trace[f"{kind} wait"] += 1
            self.waited[kind] = self.cycle
        return place

    def enter(self, table, index, job, kind, n):
        super().enter(table, index, job, kind, n)
        if index in self.occupied[0] and self.waited.get(kind) == n - 1:
            self.trace[f"{kind} refill"] += 1
        if (job[0].layer << 5) | job[0].fine in self.bad:
            self.trace[f"bad {kind}"] += 1

    def pair(self, hit):
        before = self.counters["pairs"]
        own, widenings, partners = super().pair(hit)
        self.partners.append((hit, self.counters["pairs"] - before, len(widenings)))
        return own, widenings, partners

    def select(self, table, n):
        self.cycle = n
        issue = n + SELECT_TO_ISSUE
        self.occupied = (self.occupied[1], {i for i, e in enumerate(table) if e is not None})
        self.trace["own peak"] = max(self.trace["own peak"], sum(e is not None for e in table[:N_OWN]))
        self.trace["widen peak"] = max(self.trace["widen peak"], sum(e is not None for e in table[N_OWN:]))

        # offers, after the drops
        offers = {}
        for entry in table:
            if entry is None or entry.born >= n:
                continue
            job = entry.job
            kept = []
            for g, i, pg in entry.words():
                if issue >= read_cycle(job.base + 2 * g, pg):
                    self.trace["drop at write" if n == entry.born + 1 else "drop at pick"] += 1
                else:
                    kept.append((g, i, pg))
            if not kept:
                continue
            head = kept[0][0]
            for g, i, pg in kept:
                t0g = job.base + 2 * g
                way = way_of(t0g, pg, job.hit.layer)
                if g == head and way >> 3 != scan_half(issue):
                    offers.setdefault(way, []).append(
                        (read_cycle(t0g, pg) - issue > URGENT, entry.index, i, entry, t0g, pg))

        words, empty = len(self.words), self.counters["empty_steps"]
        super().select(table, n)
        issued = len(self.words) - words
        self.trace["most words"] = max(self.trace["most words"], issued)

        # winners
        withheld = urgent_beat = place_order = 0
        for offered in offers.values():
            offered.sort(key=lambda o: o[:3])
            normal, index, i, entry, t0g, pg = offered[0]
            job = entry.job
            still = [o[3].pending[(o[4] - o[3].job.base) // 2][o[2]] for o in offered]
            if still != [False] + [True] * (len(offered) - 1):
                raise AssertionError(f"cycle {n}: the model's pick differs from the offer rules")
            if (job.hit.layer << 5) | job.hit.fine in self.bad:
                self.trace["bad words"] += 1
                withheld += 1
            elif not word_mask(job.fields, job.hit.column, t0g, pg, job.kmask_of):
                self.trace["empty words"] += 1
                withheld += 1
            if not normal and any(o[0] and o[1] < index for o in offered):
                urgent_beat = 1
            if any(o[0] == normal for o in offered[1:]):
                place_order = 1
        if issued + withheld != len(offers) or self.counters["empty_steps"] - empty != withheld:
            raise AssertionError(f"cycle {n}: {len(offers)} ways offered, model issued {issued} words "
                                 f"and withheld {self.counters['empty_steps'] - empty}")
        self.trace["urgent beat"] += urgent_beat
        self.trace["place order"] += place_order


def bad_entries(case):
    """Table entries whose last write carried a double-bit error."""
    last = {}
    for cycle, addr, _ in sorted(case["writes"]):
        last[addr] = cycle
    return {addr for addr, cycle in last.items() if (cycle, addr) in case["doubles"]}


def traced(case_path):
    case = read_case(case_path)
    table = read_table()
    for _, addr, data in sorted(case["writes"]):
        table[addr] = data
    hits = [Hit(0, layer, column, stamp, fine, start=start, lane=lane)
            for _, (lane, layer, column, stamp, fine, start) in case["hits"]]
    model = TracedPath(0, table=lambda index: table[index], bad=bad_entries(case))
    model.run(hits)
    return model


def longest_run(cycles):
    best = run = 0
    last = None
    for cycle in sorted(cycles):
        run = run + 1 if last is not None and cycle == last + 1 else 1
        best = max(best, run)
        last = cycle
    return best


def shows_table_full(model):
    t = model.trace
    ok = (t["own peak"] == N_OWN and t["widen peak"] == N_OWN and t["own wait"] and t["widen wait"]
          and t["own refill"] and t["widen refill"])
    return ok, (f"peak places own {t['own peak']} widening {t['widen peak']}, waiting cycles own {t['own wait']} "
                f"fix {t['widen wait']}, places refilled the cycle after they were freed own {t['own refill']} "
                f"widening {t['widen refill']}")


def shows_port_race(model):
    t = model.trace
    ok = t["most words"] == 8 and t["urgent beat"] and t["place order"]
    return ok, (f"most words in one cycle {t['most words']}, cycles in which an urgent word beat a lower place "
                f"{t['urgent beat']}, cycles decided by place order {t['place order']}")


def shows_drops(model):
    t = model.trace
    ok = t["drop at write"] and t["drop at pick"]
    return ok, (f"words dropped at the write {t['drop at write']}, at a later pick {t['drop at pick']}, "
                f"issued {len(model.words)}")


def shows_edge_columns(model):
    voted = {(hit.layer, hit.column) for _, _, hit, _, _ in model.jobs}
    edges = {(layer, column) for layer in range(4) for column in EDGE_COLUMNS}
    two = sum(1 for _, _, hit, _, _ in model.jobs if hit.column in (7, 8, 56))
    first = sum(1 for w in model.words if w.pg == 0 and w.mask & 0x0101010101010101)
    last = sum(1 for w in model.words if w.pg == 7 and w.mask & 0x8080808080808080)
    ok = edges <= voted and two and first and last
    return ok, (f"edge hits with a table job {len(edges & voted)} of {len(edges)}, jobs over two position groups "
                f"{two}, words with bin 0 {first}, with bin 63 {last}")


def shows_empty_bad(model):
    t = model.trace
    ok = t["empty words"] and t["bad words"] and t["bad own"] and t["bad widen"]
    return ok, (f"empty words that took a port {t['empty words']}, places with an uncorrectable entry own "
                f"{t['bad own']} widening {t['bad widen']}, their words that took a port {t['bad words']}")


def shows_partners(model):
    most = max(model.partners, key=lambda p: (p[2], p[1]))
    widen_cycles = [n for n, _, _, kind, _ in model.jobs if kind == "widen"]
    after = 0
    released = {id(hit): cycle for cycle, hit in model.releases}
    for (hit_a, partners_a, _), (hit_b, partners_b, _) in zip(model.partners, model.partners[1:]):
        if not partners_a and partners_b and released[id(hit_b)] == released[id(hit_a)] + 1:
            after += 1
    back_to_back = longest_run(widen_cycles)
    ok = most[1] == 18 and most[2] >= 6 and back_to_back >= 6 and after
    return ok, (f"most partners {most[1]} with {most[2]} widenings in the fetch buffer, widenings written on "
                f"consecutive cycles {back_to_back}, paired hits released right after an unpaired one {after}")


DIRECTED = {
    "table_full": (case_table_full, shows_table_full), "port_race": (case_port_race, shows_port_race),
    "drops": (case_drops, shows_drops), "edge_columns": (case_edge_columns, shows_edge_columns),
    "empty_bad": (case_empty_bad, shows_empty_bad), "partners": (case_partners, shows_partners),
}


CASE_MAKERS = {
    "random": case_random, "lane_order_a": lambda: case_lane_order("a"),
    "lane_order_b": lambda: case_lane_order("b"), "muon_last_slot": case_muon_last_slot,
    "five_hits": case_five_hits, "burst": case_burst, "background": case_background, "widen": case_widen, "aging": case_aging,
    "late": case_late, "scrub": case_scrub, "ecc": case_ecc,
    **{name: maker for name, (maker, _) in DIRECTED.items()},
}


# CHECK

def read_case(case_path):
    case = dict(bx0=0, writes=[], expects=[], hits=[], doubles=[], model=True, x_data={})
    inject = 0
    for text in Path(case_path).read_text().splitlines():
        if not text or text.startswith("#"):
            continue
        f = text.split()
        code, cycle, args, data = int(f[0]), int(f[1]), [int(x) for x in f[2:8]], int(f[8], 16)
        if code == H_CMD:
            case["hits"].append((cycle, args))
        elif code == I_CMD:
            inject = args[0]
        elif code == W_CMD:
            case["writes"].append((cycle, args[0], data))
            if inject & 2:
                case["doubles"].append((cycle, args[0]))
            inject = 0
        elif code == X_CMD:
            case["x_data"][args[0]] = data
        elif code == BX0:
            case["bx0"] = args[0]
        elif code == EXPECT:
            case["expects"].append(args[:3])
        elif code == NOMODEL:
            case["model"] = False
    return case


def read_log(log_path):
    log = dict(pops=[], jobs=[], assoc=[], votes=[], requests=[], rdata={}, events=Counter(), finished=False, scrub=[])
    for text in Path(log_path).read_text().splitlines():
        f = text.split()
        if f[0] == "P":
            log["pops"].append((int(f[1]), int(f[2])))
        elif f[0] == "J":
            log["jobs"].append((int(f[1]), int(f[2])))
        elif f[0] == "A":
            log["assoc"].append((int(f[1]), tuple(int(x) for x in f[2:7]), int(f[7], 16)))
        elif f[0] == "V":
            log["votes"].append((int(f[1]), int(f[2]), int(f[3]), int(f[4]), int(f[5]), int(f[6], 16)))
        elif f[0] == "E":
            value = int(f[2])
            for b in range(8):
                log["events"][b] += value >> b & 1
        elif f[0] == "Q":
            log["requests"].append((int(f[1]), int(f[2])))
        elif f[0] == "S":
            log["scrub"].append((int(f[1]), int(f[2])))
        elif f[0] == "T":
            log["rdata"][int(f[1])] = int(f[2], 16)
        elif f[0] == "F":
            log["finished"] = True
    return log


def group_start(cycle, addr, turn):
    """First crossing of the group of a word issued in cycle C."""
    low = (turn << 6) | ((addr >> 1) << 1)
    return cycle // 2 - ((cycle // 2 - low) % 128)


def check(case_path, log_path, plant=False):
    case = read_case(case_path)
    log = read_log(log_path)
    bx0 = case["bx0"]
    table = read_table()
    writes = sorted(case["writes"] + [(c, a, case["x_data"][a]) for c, a in log["scrub"]])

    def table_at(cycle):
        state = list(table)
        for c, a, d in writes:
            if c < cycle:
                state[a] = d
        return state

    def entry_at(cycle, addr):
        """Corrected entry as read in the cycle. A half with a double error reads as zero."""
        value = table_at(cycle)[addr]
        last = max((c for c, a, _ in writes if a == addr and c < cycle), default=None)
        if last is not None and (last, addr) in case["doubles"]:
            value &= ~((1 << 56) - 1)
        return value

    failures = []
    if not log["finished"]:
        failures.append("simulation did not finish")

    # released hits, in the order of the lane queues
    queues = {lane: deque() for lane in range(8)}
    for cycle, args in sorted(case["hits"], key=lambda item: item[0]):
        queues[args[0]].append((cycle, args))
    released = []
    for cycle, lane in log["pops"]:
        if not queues[lane]:
            failures.append(f"pop of empty lane {lane} at cycle {cycle}")
            continue
        arrival, args = queues[lane].popleft()
        _, layer, column, stamp, fine, start = args
        released.append((cycle, Hit(0, layer, column, stamp, fine, start=start, lane=lane), arrival))
    left = sum(len(q) for q in queues.values())
    if left:
        failures.append(f"{left} hits never released")

    # association, four cycles after the release, with the table entry
    if len(log["assoc"]) != len(released):
        failures.append(f"{len(released)} hits released but {len(log['assoc'])} sent to association")
    for (cycle, hit, _), (a_cycle, a_hit, entry) in zip(released, log["assoc"]):
        expected = entry_at(cycle + 1, (hit.layer << 5) | hit.fine)
        key = (hit.layer, hit.column, hit.stamp % 4096, hit.fine, hit.start % 4096)
        if a_cycle != cycle + 4 or a_hit != key or entry != expected:
            failures.append(f"association of {hit} released at {cycle}: cycle {a_cycle}, hit {a_hit}, entry "
                            f"{entry:028x}, expected cycle {cycle + 4}, entry {expected:028x}")

    counts = Counter()
    words = [(c, p, w, a, t, m) for c, p, w, a, t, m in log["votes"]]
    if case["model"]:
        final = table_at(10 ** 9)
        model = ModelPath(0, table=lambda index: final[index], bad=bad_entries(case))
        expected_words = [(w.cycle - 2 * bx0, w.port, w.way, w.addr, w.turn, w.mask)
                          for w in model.run([hit for _, hit, _ in released])]
        if plant and expected_words:
            c, p, w, a, t, m = expected_words[0]
            expected_words[0] = (c, p, w, a, t, m ^ 1 << 63)
        counts = model.counters
        model_releases = [(cycle - 2 * bx0, (h.layer, h.column, h.stamp, h.start)) for cycle, h in model.releases]
        rtl_releases = [(cycle, (h.layer, h.column, h.stamp, h.start)) for cycle, h, _ in released]
        if model_releases != rtl_releases:
            first = next((i for i, (a, b) in enumerate(zip(model_releases, rtl_releases)) if a != b),
                         min(len(model_releases), len(rtl_releases)))
            failures.append(f"releases differ from the model at release {first}: model "
                            f"{model_releases[first:first + 2]}, RTL {rtl_releases[first:first + 2]}")
        model_jobs = [(n - 2 * bx0, index) for n, index, *_ in model.jobs]
        if log["jobs"] != model_jobs:
            first = next((i for i, (a, b) in enumerate(zip(log["jobs"], model_jobs)) if a != b),
                         min(len(log["jobs"]), len(model_jobs)))
            failures.append(f"table writes differ from the model at write {first}: RTL {log['jobs'][first:first + 2]}, "
                            f"model {model_jobs[first:first + 2]}")
        if words != expected_words:
            first = next((i for i, (a, b) in enumerate(zip(words, expected_words)) if a != b),
                         min(len(words), len(expected_words)))
            failures.append(f"words differ from the model at word {first} of {len(words)} (model "
                            f"{len(expected_words)}): RTL {fmt(words[first:first + 2])}, model "
                            f"{fmt(expected_words[first:first + 2])}")
        for bit, name in ((0, "late_pairs"), (1, "store_overflow"), (4, "skipped_words"), (5, "hits"),
                          (6, "late_release")):
            if log["events"][bit] != counts[name]:
                failures.append(f"event {bit} ({EVENTS[bit]}) pulsed {log['events'][bit]} times, "
                                f"model {name} is {counts[name]}")
    elif log["events"][5] != len(released):
        failures.append(f"event 5 pulsed {log['events'][5]} times for {len(released)} hits")

    for bit, low, high in case["expects"]:
        if not low <= log["events"][bit] <= high:
            failures.append(f"event {bit} ({EVENTS[bit]}) pulsed {log['events'][bit]} times, expected {low} to {high}")

    # every word lands: issued before its scan read and not in a scan cycle of its way
    worst = None
    lead = None
    for cycle, port, way, addr, turn, mask in words:
        issue = cycle + 2 * bx0
        t0g = group_start(issue, addr, turn)
        pg = (addr & 1) << 2 | ((way >> 3) ^ (addr >> 1 & 1)) << 1
        slack = read_cycle(t0g, pg) - issue - 1
        worst = slack if worst is None else min(worst, slack)
        lead = slack + 1 if lead is None else max(lead, slack + 1)
        if slack < 0:
            failures.append(f"word of group {t0g} issued in cycle {cycle}, {-slack} cycles at or after its read")
        if way >> 3 == scan_half(issue):
            failures.append(f"word for way {way} issued in cycle {cycle}, a scan cycle of the way")
        if way & 7 != port:
            failures.append(f"word for way {way} on port {port} in cycle {cycle}")
        if mask == 0:
            failures.append(f"empty word issued in cycle {cycle}")

    # read back, valid from the sixth cycle after the request
    for cycle, addr in log["requests"]:
        expected = entry_at(cycle + 1, addr)
        value = log["rdata"].get(cycle + 6)
        if value != expected:
            failures.append(f"read back of {addr} requested at {cycle}: "
                            f"{value if value is None else hex(value)}, expected {expected:028x}")

    first_word = {}
    for cycle, port, *_ in words:
        first_word.setdefault(port, cycle)
    summary = (f"hits {len(released)}, pairs {counts['pairs']}, jobs {counts['jobs']}, words {len(words)}, "
               f"dropped {log['events'][4]}, late pairs {log['events'][0]}, overflows {log['events'][1]}, "
               f"late releases {log['events'][6]}, worst slack {worst}, largest lead {lead}")
    if released and words:
        summary += f", first release {released[0][0]}, last release {released[-1][0]}, last word {words[-1][0]}"
    return failures, summary


def fmt(words):
    return [f"c{c} p{p} w{w} a{a} t{t} {m:016x}" for c, p, w, a, t, m in words]


def compare_logs(first, second):
    """Two runs of the same hits must hand over the same words."""
    a = read_log(first)["votes"]
    b = read_log(second)["votes"]
    if a != b:
        return [f"{len(a)} and {len(b)} words, first difference at "
                f"{next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("gen")
    p = sub.add_parser("check")
    p.add_argument("case")
    p.add_argument("log")
    p.add_argument("--plant", action="store_true", help="flip one bit of the model's first word")
    p = sub.add_parser("same")
    p.add_argument("first")
    p.add_argument("second")
    args = parser.parse_args()
    if args.command == "gen":
        CASES.mkdir(parents=True, exist_ok=True)
        for old in CASES.glob("*.txt"):
            if old.stem not in CASE_MAKERS:
                old.unlink()
        for name, maker in CASE_MAKERS.items():
            (CASES / f"{name}.txt").write_text("# written by tb/unit/vote/vote_ref.py gen\n" + maker())
        missing = 0
        for name, (_, shows) in DIRECTED.items():
            ok, evidence = shows(traced(CASES / f"{name}.txt"))
            print(f"{name}: {evidence}" + ("" if ok else ", not the situation the case was written for"))
            missing += not ok
        return 1 if missing else 0
    if args.command == "same":
        failures, summary = compare_logs(args.first, args.second), "same words in both runs"
    else:
        failures, summary = check(args.case, args.log, args.plant)
    print(summary)
    for failure in failures[:20]:
        print("FAIL", failure)
    print("PASS" if not failures else f"FAIL ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
