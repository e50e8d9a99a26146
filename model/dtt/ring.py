"""Histogram ring of one superlayer as the ways hold it: 72-bit SECDED words with the ring turn."""

import numpy as np

from .geometry import (N_BIN, N_GROUP, N_PG, N_SLOPE, N_WAY, WAY_DEPTH, address_of, group_of, scan_cycle, turn_of,
                       way_of)
from .secded import SECDED64


class HistogramRing:
    def __init__(self, first_t0g):
        # Every word starts cleared for the first turn in which its group comes up.
        self.words = [[0] * WAY_DEPTH for _ in range(N_WAY)]
        for offset in range(N_GROUP):
            t0g = first_t0g + 2 * offset
            for pg in range(N_PG):
                for layer in range(4):
                    way, address = self.place(t0g, pg, layer)
                    self.words[way][address] = SECDED64.encode(0, turn_of(t0g))
        self.uncorrectable = 0
        self.corrected = 0

    @staticmethod
    def place(t0g, pg, layer):
        group = group_of(t0g)
        return way_of(group, pg, layer), address_of(group, pg)

    def _read(self, way, address, turn):
        data, corrected, bad = SECDED64.decode(self.words[way][address], turn)
        self.corrected += corrected
        self.uncorrectable += bad
        return data

    def vote(self, word):
        way, address = self.place(word.t0g, word.pg, word.layer)
        assert (way, address, turn_of(word.t0g)) == (word.way, word.addr, word.turn), word
        data = self._read(way, address, word.turn) | word.mask
        self.words[way][address] = SECDED64.encode(data, word.turn)

    def scan(self, t0g, pair, planes):
        """Read the words of position groups 2 pair and 2 pair + 1, clear them for the next turn and
        add their flags to planes {t0: layer flags}."""
        for i in range(2):
            planes.setdefault(t0g + i, np.zeros((N_SLOPE, N_BIN), dtype=np.uint8))
        turn = turn_of(t0g)
        for pg in (2 * pair, 2 * pair + 1):
            for layer in range(4):
                way, address = self.place(t0g, pg, layer)
                data = self._read(way, address, turn)
                self.words[way][address] = SECDED64.encode(0, 1 - turn)
                for bit in range(64):
                    if data >> bit & 1:
                        i, s, p = bit >> 5, (bit >> 3) & 3, bit & 7
                        planes[t0g + i][s, 8 * pg + p] |= 1 << layer


def replay(words, first_t0g, last_t0g, upset=None):
    """Apply the vote words at their issue cycles and the scan reads at theirs, in time order.
    upset(ring, cycle) may change the ring between events. Returns the scanned planes and the ring."""
    events = [(word.cycle, 1, word) for word in words]
    for t0g in range(first_t0g, last_t0g + 1, 2):
        for pair in range(N_PG // 2):
            events.append((scan_cycle(t0g) + pair, 0, (t0g, pair)))
    events.sort(key=lambda event: (event[0], event[1]))

    ring = HistogramRing(first_t0g)
    planes = {}
    for cycle, kind, payload in events:
        if upset is not None:
            upset(ring, cycle)
        if kind:
            ring.vote(payload)
        else:
            ring.scan(*payload, planes)
    return planes, ring
