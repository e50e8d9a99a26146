"""Vote path with a hit table and one word port per pair of ways, cycle by cycle."""

from collections import Counter

from .votepath import VotePath, VoteWord, Job, N_GROUP, release_cycle, way_of, address_of, word_mask

N_OWN = 16                  # table places for own jobs
N_WIDEN = 16                # table places for widenings
N_PORT = 8                  # port p serves ways p and p + 8
SCAN_OFFSET = 60            # scan of the group from t0g starts at C = 2 t0g + 60
URGENT = 4                  # a word read within this many cycles after its issue goes first
SELECT_TO_ISSUE = 2         # a word selected in cycle n is issued into its way in n + 2
LEAD = 45                   # a word is issued at most this many cycles before its read


def read_cycle(t0g, pg):
    return 2 * t0g + SCAN_OFFSET + (pg >> 1)


def scan_half(cycle):
    """Half of the ways that reads in the cycle; the other half takes votes."""
    x = cycle - SCAN_OFFSET
    return (x & 1) ^ ((x >> 2) & 1)


class Entry:
    """A hit in the table: its crossings still to vote, by slot group and position group."""

    def __init__(self, index, hit, crossings, fields, kind):
        self.index = index
        self.kind = kind
        self.job = Job(hit, set(crossings), fields)
        low = max(hit.column - 1, 0) >> 3
        high = min(hit.column + 1, 63) >> 3
        self.pgs = [low] if low == high else [low, high]
        # pending[g][i]: the word of group g and position group pgs[i] is still to go
        self.pending = [[self.job.pending[g] for _ in self.pgs] for g in range(N_GROUP)]

    def words(self):
        for g in range(N_GROUP):
            for i, pg in enumerate(self.pgs):
                if self.pending[g][i]:
                    yield g, i, pg

    def empty(self):
        return not any(any(row) for row in self.pending)


class TablePath(VotePath):
    """Release, pairing and store as VotePath. The own job of a hit enters the table one cycle after
    the pair stage, a widening two cycles after its table read. Each cycle every way that takes
    votes gets the first word in order (urgent first, then table place) among the oldest pending
    group of every place, and the word is issued into the way two cycles later."""

    def __init__(self, sl, table=None, empty_words=True):
        super().__init__(sl, table)
        self.empty_words = empty_words
        self.entries = []

    def run(self, hits):
        ordered = sorted((h for h in hits if h.sl == self.sl), key=lambda h: (h.start, h.lane))
        self.cells = {}
        self.windows = {}
        self.voted = {}
        self.words = []
        if not ordered:
            return self.words

        queue = list(ordered)
        stage_r = None
        stage_w = None
        own = None                    # own job waiting for a table place
        buffer = []                   # widenings of the hit that left the pair stage
        read = None                   # widening whose table entry is read in this cycle
        fixed = None                  # widening with its corrected entry, waiting for a place
        table = [None] * (N_OWN + N_WIDEN)
        n = release_cycle(ordered[0].start)
        while True:
            busy = stage_r or stage_w or own or buffer or read or fixed or any(table)
            if not busy:
                if not queue:
                    break
                n = max(n, release_cycle(queue[0].start))

            self.select(table, n)

            # table writes, into places free at the start of the cycle
            own_written = False
            if own is not None:
                place = self.free_place(table, 0, N_OWN)
                if place is not None:
                    self.enter(table, place, own, "own", n)
                    own = None
                    own_written = True
            fixed_written = False
            if fixed is not None:
                place = self.free_place(table, N_OWN, N_OWN + N_WIDEN)
                if place is not None:
                    self.enter(table, place, fixed, "widen", n)
                    fixed = None
                    fixed_written = True
            for index, entry in enumerate(table):
                if entry is not None and entry.empty() and entry.born < n:
                    table[index] = None

            # widening path: fetch, table read, correction
            read_moves = read is not None and (fixed is None or fixed_written)
            if read_moves:
                fixed = read
                read = None
            if buffer and read is None:
                read = buffer.pop(0)
                self.counters["fetches"] += 1

            # pair stage
            adv = stage_w is None or ((not stage_w["own"] or own is None)
                                      and (not stage_w["partners"] or not buffer))
            if adv:
                if stage_w is not None:
                    if stage_w["own"]:
                        own = (stage_w["hit"], stage_w["own"])
                    buffer = buffer + list(stage_w["widen"])
                stage_w = None
                if stage_r is not None:
                    own_crossings, widenings, partners = self.pair(stage_r)
                    stage_w = dict(hit=stage_r, own=own_crossings, widen=widenings, partners=partners)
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

    @staticmethod
    def free_place(table, first, end):
        for index in range(first, end):
            if table[index] is None:
                return index
        return None

    def enter(self, table, index, job, kind, n):
        hit, crossings = job
        entry = Entry(index, hit, crossings, self.fields(hit), kind)
        entry.born = n
        table[index] = entry
        self.counters["jobs"] += 1
        self.counters["widenings"] += kind == "widen"
        self.jobs.append((n, index, hit, kind, frozenset(crossings)))

    def select(self, table, n):
        """Words issued in cycle n + 2, from the table at the start of cycle n."""
        issue = n + SELECT_TO_ISSUE
        free_half = 1 - scan_half(issue)
        best = {}
        for entry in table:
            if entry is None or entry.born >= n:
                continue
            job = entry.job
            for g, i, pg in list(entry.words()):
                if issue >= read_cycle(job.base + 2 * g, pg):
                    entry.pending[g][i] = False
                    self.counters["skipped_words"] += 1
            head = next((g for g in range(N_GROUP) if any(entry.pending[g])), None)
            if head is None:
                continue
            t0g = job.base + 2 * head
            for i, pg in enumerate(entry.pgs):
                if not entry.pending[head][i]:
                    continue
                way = way_of(t0g, pg, job.hit.layer)
                if way >> 3 != free_half:
                    continue
                mask = word_mask(job.fields, job.hit.column, t0g, pg, job.kmask_of)
                if not mask and not self.empty_words:
                    entry.pending[head][i] = False
                    continue
                key = (read_cycle(t0g, pg) - issue > URGENT, entry.index, i)
                if way not in best or key < best[way][0]:
                    best[way] = (key, entry, head, i, t0g, pg, mask)
        for way, (key, entry, head, i, t0g, pg, mask) in sorted(best.items()):
            entry.pending[head][i] = False
            if mask:
                self.words.append(VoteWord(issue, way, address_of(t0g, pg), (t0g >> 6) & 1, t0g, pg,
                                           entry.job.hit.layer, mask, way & 7))
            else:
                self.counters["empty_steps"] += 1


def land(words):
    """Every word lands: check the rules that the vote path keeps and return them with no drop."""
    seen = set()
    for word in words:
        if word.cycle >= read_cycle(word.t0g, word.pg):
            raise ValueError(f"word for group {word.t0g} issued in cycle {word.cycle}, at or after its read")
        if read_cycle(word.t0g, word.pg) - word.cycle > LEAD:
            raise ValueError(f"word for group {word.t0g} issued in cycle {word.cycle}, more than {LEAD} cycles "
                             f"before its read")
        if word.way >> 3 == scan_half(word.cycle):
            raise ValueError(f"word for way {word.way} issued in cycle {word.cycle}, a scan cycle of the way")
        if (word.cycle, word.way) in seen:
            raise ValueError(f"two words for way {word.way} in cycle {word.cycle}")
        seen.add((word.cycle, word.way))
    return list(words), Counter()
