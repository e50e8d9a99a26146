"""Lane word format, front-end emulation and the receiver."""

from .geometry import BX_MOD

SYNC = 0b1101
N_LANE = 16
IDLE_LOW, IDLE_HIGH, HEAD, TAIL = 0, 1, 2, 3


class Hit:
    __slots__ = ("sl", "layer", "column", "stamp", "fine", "start", "lane", "track")

    def __init__(self, sl, layer, column, stamp, fine, start=None, lane=None, track=None):
        self.sl = sl
        self.layer = layer
        self.column = column
        self.stamp = stamp          # T, unwrapped crossing
        self.fine = fine
        self.start = start          # S, unwrapped crossing of the head word
        self.lane = lane_of(sl, layer, column) if lane is None else lane
        self.track = track          # generator truth, never used by the trigger

    def key(self):
        return (self.layer, self.column, self.stamp & 63, self.fine)

    def __repr__(self):
        return (f"Hit(sl={self.sl} l={self.layer} c={self.column} T={self.stamp} f={self.fine} "
                f"S={self.start})")


def lane_of(sl, layer, column):
    return 8 * sl + 2 * layer + (column >> 5)


def idle_word(count):
    count %= BX_MOD
    if count % 2 == 0:
        return (IDLE_LOW << 10) | (SYNC << 6) | (count & 63)
    return (IDLE_HIGH << 10) | (SYNC << 6) | (count >> 6)


def hit_words(column, stamp, fine):
    """Head and tail words of a hit; column is the absolute column."""
    stamp9 = stamp & 511
    head_payload = ((column & 31) << 5) | (stamp9 >> 4)
    tail_payload = ((stamp9 & 15) << 6) | (fine << 1)
    parity = (bin(head_payload).count("1") + bin(tail_payload).count("1")) & 1
    return (HEAD << 10) | head_payload, (TAIL << 10) | tail_payload | parity


# FRONT END

def front_end(hits, delay_of):
    """Set the lane start of the hits of one lane. A hit of stamp T is ready at T + 1 + delay_of(hit)
    and waits behind the hit ahead of it, which holds the lane for 2 crossings."""
    ordered = sorted(hits, key=lambda h: (h.stamp + 1 + delay_of(h), h.stamp, h.fine))
    free = None
    for hit in ordered:
        ready = hit.stamp + 1 + delay_of(hit)
        hit.start = ready if free is None or ready >= free else free
        free = hit.start + 2
    return ordered


def lane_stream(first, count, hits_by_lane):
    """Words of all 16 lanes for crossings first .. first + count - 1 (unwrapped)."""
    words = [[idle_word(first + i) for _ in range(N_LANE)] for i in range(count)]
    for lane, hits in hits_by_lane.items():
        for hit in hits:
            index = hit.start - first
            if not 0 <= index < count - 1:
                raise ValueError(f"hit outside the stream: {hit}")
            head, tail = hit_words(hit.column, hit.stamp, hit.fine)
            if words[index][lane] >> 11 or words[index + 1][lane] >> 11:
                raise ValueError(f"lane {lane} overbooked at {hit}")
            words[index][lane] = head
            words[index + 1][lane] = tail
    return words


# RECEIVER

class Receiver:
    """Word-level receiver of all lanes after alignment. Counts are unwrapped from the first line."""

    ERRORS = ("sync", "count", "tail_without_head", "head_without_tail", "parity")

    def __init__(self):
        self.errors = {name: [0] * N_LANE for name in self.ERRORS}
        self.pending = [None] * N_LANE

    def run(self, first, lines):
        hits = []
        for index, words in enumerate(lines):
            count = first + index
            for lane, word in enumerate(words):
                hit = self.word(lane, count, word)
                if hit is not None:
                    hits.append(hit)
        return hits

    def word(self, lane, count, word):
        kind = word >> 10
        pending = self.pending[lane]
        self.pending[lane] = None

        if kind == TAIL:
            if pending is None:
                self.errors["tail_without_head"][lane] += 1
                return None
            head_count, head = pending
            head_payload = head & 0x3FF
            tail_payload = word & 0x3FF
            if (bin(head_payload).count("1") + bin(tail_payload).count("1")) & 1:
                self.errors["parity"][lane] += 1
                return None
            stamp9 = ((head_payload & 31) << 4) | (tail_payload >> 6)
            start = head_count
            stamp = start - ((start - stamp9) % 512)
            column = 32 * (lane & 1) + (head_payload >> 5)
            return Hit(lane >> 3, (lane & 7) >> 1, column, stamp, (tail_payload >> 1) & 31, start, lane)

        if pending is not None:
            self.errors["head_without_tail"][lane] += 1

        if kind == HEAD:
            self.pending[lane] = (count, word)
            return None

        if (word >> 6) & 15 != SYNC:
            self.errors["sync"][lane] += 1
        elif (kind == IDLE_LOW) != (count % 2 == 0):
            self.errors["count"][lane] += 1
        else:
            expected = (count % BX_MOD) & 63 if kind == IDLE_LOW else (count % BX_MOD) >> 6
            if word & 63 != expected:
                self.errors["count"][lane] += 1
        return None


# ALIGNMENT

def word_lock(bits, rotation, run=4):
    """True when `run` consecutive words at this bit rotation are exactly the idles of
    consecutive counts."""
    words = []
    for w in range((len(bits) - rotation) // 12):
        word = 0
        for b in bits[rotation + 12 * w: rotation + 12 * w + 12]:
            word = (word << 1) | b
        words.append(word)

    for first in range(len(words) - run + 1):
        window = words[first:first + run]
        low = 0 if window[0] >> 10 == IDLE_LOW else 1
        if low + 1 >= run or window[low] >> 10 != IDLE_LOW:
            continue
        count = (((window[low + 1] & 63) << 6) | (window[low] & 63)) - low
        if all(window[i] == idle_word(count + i) for i in range(run)):
            return True
    return False


def serialize(words):
    bits = []
    for word in words:
        bits.extend((word >> (11 - b)) & 1 for b in range(12))
    return bits
