"""Vote generator of one superlayer, cycle by cycle: release, pairing, hit store, jobs and word builders."""

from collections import Counter, namedtuple

from . import projection

DL_OFFSET = 20
LIVE_OFFSET = 20
REL_BX = 6
N_VPORT = 4
CUTOFF = 57                 # last handover cycle of group t0g is 2 t0g + 57
BUILD_CYCLES = 2            # select cycle to handover
N_GROUP = 9                 # slot groups a job can touch
JOB_DEPTH = 16              # widenings waiting for a builder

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
    """The crossings that one hit still has to vote, and the walk of its words."""

    def __init__(self, hit, crossings, entry_fields):
        self.hit = hit
        self.fields = entry_fields
        self.base = (hit.stamp - 15) & ~1
        self.crossings = crossings
        self.pending = [any(t in crossings for t in (self.base + 2 * g, self.base + 2 * g + 1))
                        for g in range(N_GROUP)]
        self.half = False
        low = max(hit.column - 1, 0) >> 3
        high = min(hit.column + 1, 63) >> 3
        self.pgs = [low] if low == high else [low, high]

    def remaining(self):
        return sum(self.pending) * len(self.pgs) - self.half

    def kmask_of(self, t0):
        return self.hit.stamp - t0 if t0 in self.crossings else None


class VotePath:
    """Vote generator of superlayer sl. run(hits) returns the vote words in handover order."""

    def __init__(self, sl, table=None):
        self.sl = sl
        self.table = table
        self.counters = Counter()
        self.hits = []
        self.words = []
        self.jobs = []                # (load cycle, builder, hit, kind, crossings)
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

    # BUILDERS

    def step(self, builder, n):
        job = self.builders[builder]
        q = n - 55 - 2 * job.base
        closed = [4 * g < q for g in range(N_GROUP)]
        pending = job.pending
        lowest = pending.index(True) if True in pending else None
        skipped = sum(len(job.pgs) for g in range(N_GROUP) if pending[g] and closed[g])
        if job.half and lowest is not None and closed[lowest]:
            skipped -= 1
        self.counters["skipped_words"] += skipped
        eff = [pending[g] and not closed[g] for g in range(N_GROUP)]
        if True not in eff:
            self.builders[builder] = None
            return
        g = eff.index(True)
        use_high = job.half and g == lowest
        pg = job.pgs[-1] if use_high else job.pgs[0]
        t0g = job.base + 2 * g
        mask = word_mask(job.fields, job.hit.column, t0g, pg, job.kmask_of)
        if mask:
            self.words.append(VoteWord(n + BUILD_CYCLES, way_of(t0g, pg, job.hit.layer), address_of(t0g, pg),
                                       (t0g >> 6) & 1, t0g, pg, job.hit.layer, mask, builder))
        else:
            self.counters["empty_steps"] += 1
        if len(job.pgs) == 2 and not use_high:
            job.pending = eff
            job.half = True
        else:
            eff[g] = False
            job.pending = eff
            job.half = False
        if True not in job.pending:
            self.builders[builder] = None

    # CYCLES

    def run(self, hits):
        ordered = sorted((h for h in hits if h.sl == self.sl), key=lambda h: (h.start, h.lane))
        self.cells = {}
        self.windows = {}
        self.voted = {}
        self.builders = [None] * N_VPORT
        self.words = []
        if not ordered:
            return self.words

        queue = list(ordered)
        stage_r = None                # hit popped in the cycle before
        stage_w = None                # hit in the pair stage, with its own crossings and widenings
        buffer = []                   # widenings of the hit that left the pair stage
        jobs = []                     # widenings waiting for a builder
        dispatched = None             # widening whose entry is read, loads now
        n = release_cycle(ordered[0].start)
        while True:
            busy = (stage_r or stage_w or buffer or jobs or dispatched
                    or any(b is not None for b in self.builders))
            if not busy:
                if not queue:
                    break
                n = max(n, release_cycle(queue[0].start))

            busy_start = [b is not None for b in self.builders]
            ending = [b is not None and b.remaining() == 1 for b in self.builders]
            for b in range(N_VPORT):
                if busy_start[b]:
                    self.step(b, n)

            # a builder with one step left takes a job in the same cycle
            idle = [b for b in range(N_VPORT) if not busy_start[b] or ending[b]]
            own = stage_w is not None and bool(stage_w["own"]) and not stage_w["own_done"]
            own_loaded = own and len(idle) > (dispatched is not None)
            if own_loaded:
                self.load(n, idle.pop(0), stage_w["hit"], "own", stage_w["own"])
                stage_w["own_done"] = True
            elif dispatched is not None:
                self.load(n, idle.pop(0), dispatched[0], "widen", dispatched[1])
                dispatched = None

            # the fetch buffer hands out one widening per cycle, straight to a free builder's table read or
            # into the queue
            buffer_free = not buffer
            picked = None
            if buffer and len(jobs) < JOB_DEPTH:
                picked = buffer.pop(0)
                self.counters["fetches"] += 1
            if dispatched is None and idle and (jobs or picked):
                dispatched = jobs.pop(0) if jobs else picked
                if dispatched is picked:
                    picked = None
            if picked is not None:
                jobs.append(picked)

            adv = stage_w is None or ((not stage_w["own"] or stage_w["own_done"])
                                      and (not stage_w["partners"] or buffer_free))
            if adv:
                if stage_w is not None and stage_w["widen"]:
                    buffer = list(stage_w["widen"])
                stage_w = None
                if stage_r is not None:
                    own_crossings, widenings, partners = self.pair(stage_r)
                    stage_w = dict(hit=stage_r, own=own_crossings, widen=widenings, partners=partners,
                                   own_done=False)
                stage_r = None
                if queue and release_cycle(queue[0].start) <= n:
                    stage_r = queue.pop(0)
                    self.hits.append(stage_r)
                    self.releases.append((n, stage_r))
                    self.counters["hits"] += 1
            n += 1

        self.counters["words"] = len(self.words)
        self.counters["late_release"] += 0
        self.words.sort(key=lambda w: (w.cycle, w.port))
        return self.words

    def load(self, n, builder, hit, kind, crossings):
        self.counters["jobs"] += 1
        self.counters["widenings"] += kind == "widen"
        self.jobs.append((n, builder, hit, kind, frozenset(crossings)))
        self.builders[builder] = Job(hit, set(crossings), self.fields(hit))
