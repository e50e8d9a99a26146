"""Cycle model of the histogram ways of one superlayer: which vote words land and which are dropped."""

from collections import Counter, deque

N_WAY = 16
N_PORT = 4
QUEUE_CAPACITY = 15         # 16 entries, one kept free for the mask read two cycles after the pop
SCAN_OFFSET = 60            # scan of the group from t0g starts at C = 2 t0g + 60
WINDOW = 128                # a vote is kept while its read slot is 0 to 127 cycles ahead


def way_of(t0g, pg, layer):
    group = (t0g >> 1) & 31
    half = ((pg >> 1) + group) % 2
    return 8 * half + (4 * (pg & 1) + layer + 2 * group + 3 * (pg >> 1)) % 8


def addr_of(t0g, pg):
    return (((t0g >> 1) & 31) << 1) | (pg >> 2)


def turn_of(t0g):
    return (t0g >> 6) & 1


def read_cycle(t0g, pg):
    """Cycle of the scan read of a word, unwrapped like t0g."""
    return 2 * t0g + SCAN_OFFSET + (pg >> 1)


def read_slot(way, addr, turn):
    """The RTL's 8-bit read slot {turn, G, pg[2], G[0] ^ half} of a queued word."""
    group = addr >> 1
    return (turn << 7) | (group << 2) | ((addr & 1) << 1) | ((group & 1) ^ (way >> 3))


def scans(cycle, way):
    """True when the way has a scan read in the cycle. The ways of half (k + G) mod 2 read."""
    x = cycle - SCAN_OFFSET
    return ((x & 1) ^ ((x >> 2) & 1)) == way >> 3


def land(words):
    """Replay the ways cycle by cycle. words are in handover order, at most N_PORT per cycle, each
    with .cycle, .way, .addr, .turn, .t0g, .pg, .layer and .mask. A word's port is its .port when
    it has one, else its place among the words of its cycle. Returns the words that are issued
    before the scan read of their word, in issue order, and a Counter of the dropped ones by cause:
    'late' (not issued before the read, or outside the window) and 'full' (the queue of its port
    in its way held QUEUE_CAPACITY words when it arrived). A way issues at most one word a cycle,
    in a cycle without a scan read, and of the heads of its queues the one whose word is read
    first (the lower port on a tie)."""
    arrivals = {}
    for word in words:
        arrivals.setdefault(word.cycle, []).append(word)
    for cycle, batch in arrivals.items():
        ports = [getattr(word, "port", place) for place, word in enumerate(batch)]
        if len(batch) > N_PORT or len(set(ports)) != len(ports) or not set(ports) <= set(range(N_PORT)):
            raise ValueError(f"words on ports {ports} in cycle {cycle}, at most one on each of {N_PORT}")
        if any(not 0 <= word.way < N_WAY for word in batch):
            raise ValueError(f"word with a way outside 0 to {N_WAY - 1} in cycle {cycle}")

    queues = [[deque() for _ in range(N_PORT)] for _ in range(N_WAY)]
    busy = set()
    landed = []
    drops = Counter()
    pending = sorted(arrivals)
    cycle = pending[0] if pending else 0
    index = 0
    while index < len(pending) or busy:
        x = (cycle - SCAN_OFFSET) % 256
        batch = arrivals[cycle] if index < len(pending) and pending[index] == cycle else []
        batch = [(getattr(word, "port", place), word) for place, word in enumerate(batch)]
        fills = [len(queues[word.way][port]) for port, word in batch]

        # heads: drop the late ones, issue the one read first
        for way in sorted(busy):
            best = None
            for port, queue in enumerate(queues[way]):
                if not queue:
                    continue
                ahead = (queue[0][1] - x) % 256
                if ahead >= WINDOW:
                    queue.popleft()
                    drops["late"] += 1
                elif best is None or ahead < best[0]:
                    best = (ahead, port)
            if best is not None and not scans(cycle, way):
                landed.append(queues[way][best[1]].popleft()[0])

        # arrivals, against the fill at the start of the cycle
        for (port, word), fill in zip(batch, fills):
            if fill >= QUEUE_CAPACITY:
                drops["full"] += 1
            else:
                queues[word.way][port].append((word, read_slot(word.way, word.addr, word.turn)))
        if batch:
            index += 1

        busy = {way for way in range(N_WAY) if any(queues[way])}
        cycle += 1
        if not busy and index < len(pending):
            cycle = max(cycle, pending[index])
    return landed, drops
