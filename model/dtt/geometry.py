"""Chamber geometry, units and board-wide constants."""

# UNITS
TDC_PER_BX = 32
CELL_PITCH = 1024           # u
HALF_CELL = 512
LAYER_H = 317               # u
MAX_DRIFT = 511
MM_PER_U = 21.0 / 512.0
N_LAYER = 4
N_COL = 64
N_SL = 2
N_SLOPE = 4
N_BIN = 64
ZSEP = 5730                 # u, superlayer separation

# SCHEDULE, in crossings or 80 MHz cycles
BX_MOD = 4096
N_GROUP = 32
DL_OFFSET = 20              # DL(t0) = (t0 & ~1) + 20
LIVE_OFFSET = 20
REL_BX = 6                  # release at E(S) = 2 (S + 6)
ISSUE_CYCLES = 6            # release to the first own vote word issued into its way
SCAN_BX_OFFSET = 30         # scan of the group starting at t0g begins at s = 2 t0g + 60
SEGMENT_CYCLES = 29         # result of candidate idx at s + 29 + idx
LATENCY_BX = 48
PROJ_MARGIN = 16            # u
GHOST_BEFORE = 16

# HISTOGRAM
N_WAY = 16                  # per superlayer
WAY_DEPTH = 64
N_PG = 8                    # position groups of 8 bins
N_VPORT = 8                 # port p carries the words of ways p and p + 8

# CAPS
CAND_PER_SLOT = 2
HITS_PER_LAYER = 2
STORE_PLACES = 3             # association store, places per cell
STORE_LIVE = 30              # a stored hit A holds its place for B while S_B - T_A <= 30
ASSOC_READ_CYCLES = 10       # candidate idx reads the association store in cycle s + 10 + idx
ASSOC_STORE_CYCLES = 8       # a hit released in cycle E is in the store from cycle E + 8
COMB_CAP = 8
PRIM_PER_FRAME = 2


def wire_x(layer, column):
    """Wire position in u."""
    return CELL_PITCH * column + (HALF_CELL if layer % 2 == 0 else CELL_PITCH)


def bx_diff(a, b):
    """a - b modulo 4096, in -2048 to 2047."""
    return ((a - b + 2048) % BX_MOD) - 2048


def group_of(t0):
    """G = t0[5:1]."""
    return (t0 >> 1) & (N_GROUP - 1)


def group_start(t0):
    return t0 & ~1


def turn_of(t0):
    return (t0 >> 6) & 1


def deadline(t0):
    """DL(t0) as an unwrapped crossing, given an unwrapped t0."""
    return (t0 & ~1) + DL_OFFSET


def release_cycle(start):
    """E(S), the unwrapped cycle 2 bx + ph in which a hit of lane start S is released."""
    return 2 * (start + REL_BX)


def scan_cycle(t0g):
    """s, the first scan read of the group whose first crossing is t0g."""
    return 2 * (t0g + SCAN_BX_OFFSET)


def read_cycle(t0g, pg):
    """Scan read of the word of position group pg: pair k = pg >> 1 is read in s + k. A vote word
    must be issued into its way before this cycle."""
    return scan_cycle(t0g) + (pg >> 1)


def way_of(group, pg, layer):
    """Way of the word of slot group G, position group pg and layer."""
    high = pg >> 1
    return 8 * ((high + group) % 2) + ((4 * (pg & 1) + layer + 2 * group + 3 * high) % 8)


def address_of(group, pg):
    """{G[4:0], pg[2]}."""
    return ((group & (N_GROUP - 1)) << 1) | (pg >> 2)


def word_bit(slot, slope, p):
    """Flag of slot-in-group i, slope bin s and bin 8 pg + p."""
    return 32 * slot + 8 * slope + p
