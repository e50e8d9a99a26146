"""Named stimuli shared by the committed cases, the unit tests and the figure runs."""

from . import generator
from .geometry import MM_PER_U
from .lanes import Hit, lane_stream
from .trigger import Config

DEFAULT = Config(threshold=4, chi2_cut=256, prune_tol=48, match_window=256)


def mm(value):
    return value / MM_PER_U


def vertical_871mm(first=920):
    """Vertical muon at x = 871 mm, crossing 1000."""
    return generator.single_muon(first, 200, 1000, mm(871.0), 0.0)


def mirror_ghost(first=920):
    """Muon at x = 1034.6 mm, tan theta = -0.22, crossing 1000."""
    return generator.single_muon(first, 200, 1000, mm(1034.6), -0.22)


def noise_pair(first=40):
    """Hits in the first two layers, column 5, stamps 100 and 110."""
    event = generator.Event(first, 200)
    event.hits = [Hit(0, 0, 5, 100, 7), Hit(0, 1, 5, 110, 21)]
    return event


def drift16_last_slot(first=40, t0=103, lag=3):
    """A vertical muon at a cell edge at the last slot of a slot group: the two odd layers drift
    511 u (16 crossings) and their heads start `lag` crossings after the stamp."""
    assert t0 % 2 == 1
    event = generator.Event(first, 200)
    muon = generator.Muon(t0, 1024 * 10 + 512 + 0.4, 0.0)
    event.muons.append(muon)
    for layer in range(4):
        hit = generator.hit_from_drift(0, layer, muon.x_at(0, layer), t0, None, 0.0, track=muon)
        if layer % 2:
            hit.start = hit.stamp + lag
        muon.hits[0].append(hit)
        event.hits.append(hit)
    return event


def stream(event, seed=0, delay=None):
    return generator.lane_words(event, seed, delay)


def idle_lines(first, count):
    return lane_stream(first, count, {})


def five_hits_one_crossing(first=40, t0=201):
    """The drift-16 muon of drift16_last_slot, whose layer-3 hit starts at t0 + 18 with four
    isolated hits of lower lanes, so that it is the fifth hit of its superlayer in that crossing."""
    assert t0 % 2 == 1
    event = drift16_last_slot(first, t0, lag=3)
    start = t0 + 18
    muon = event.muons[0]
    for hit in event.hits:
        if hit.layer != 3:
            hit.start = hit.stamp + 1 if hit.layer != 1 else hit.stamp + 2
        else:
            hit.start = start
    for layer, column in ((0, 20), (0, 40), (1, 50), (2, 25)):
        event.hits.append(Hit(0, layer, column, start - 1, 9, start=start))
    assert sorted(h.lane for h in event.hits if h.start == start)[-1] == muon.hits[0][3].lane
    return event
