import numpy as np
import pytest

from dtt import scenarios
from dtt.geometry import ISSUE_CYCLES, deadline, read_cycle, release_cycle
from dtt.pairs import hit_words
from dtt.trigger import Config, TriggerModel

BASE = scenarios.DEFAULT


def run(event, config=BASE, delay=1):
    model = TriggerModel(config)
    lines = scenarios.stream(event, 0, delay) + scenarios.idle_lines(event.first + event.length, 64)
    model.run_lines(event.first, lines)
    return model


def test_vertical_871mm():
    model = run(scenarios.vertical_871mm())
    for sl in range(2):
        at_1000 = [c for c in model.candidates[sl] if c.t0 == 1000]
        assert [c.bin for c in at_1000] == [20]
        assert at_1000[0].span[0] <= 1 and at_1000[0].span[1] == 3
        segments = [s for s in model.segments[sl] if s.t0 == 1000]
        assert len(segments) == 1 and segments[0].hits == 4
    prims = model.primitives[1000]
    assert len(prims) == 1 and prims[0].sl_mask == 0b11 and prims[0].hits == 8
    assert all(not p for t0, p in model.primitives.items() if t0 != 1000)


def test_noise_pair():
    event = scenarios.noise_pair()
    model = run(event)
    planes = model.planes[0]
    assert sorted(planes) == list(range(95, 101))
    assert all(np.bitwise_or.reduce(planes[t0], axis=None) == 0b0011 for t0 in planes)
    assert model.counters["late_pair_votes_sl0"] == 0 and model.counters["skipped_words_sl0"] == 0
    assert sorted(h.stamp for h in model.votes[0].hits) == [100, 110]


def test_drift16_last_slot_within_bound():
    event = scenarios.drift16_last_slot(lag=3)
    odd = [h for h in event.hits if h.layer % 2]
    assert all(h.stamp - 103 == 15 and h.fine == 31 for h in odd)
    model = run(event)
    for name in ("late_pair_votes_sl0", "skipped_words_sl0", "way_drops_sl0"):
        assert model.counters[name] == 0, name
    assert [s.hits for s in model.segments[0] if s.t0 == 103] == [4]


def test_drift16_last_slot_at_the_deadline_is_not_late():
    model = run(scenarios.drift16_last_slot(lag=4))
    assert max(h.start for h in model.votes[0].hits) == deadline(103)
    assert model.counters["late_pair_votes_sl0"] == 0


def test_drift16_last_slot_beyond_the_deadline_is_late():
    model = run(scenarios.drift16_last_slot(lag=5))
    assert model.counters["late_pair_votes_sl0"] > 0


# Known miss: the mirror segments lie before the muon, and the ghost window ends
# at the segment's own crossing, so the better segment is not yet fitted when
# the mirror must leave.
@pytest.mark.xfail(strict=True, reason="mirror ghost before the muon is sent")
def test_mirror_ghost_threshold3():
    config = Config(threshold=3, chi2_cut=BASE.chi2_cut, prune_tol=BASE.prune_tol, match_window=BASE.match_window)
    model = run(scenarios.mirror_ghost(), config)
    false = {t0: p for t0, p in model.primitives.items() if p and t0 != 1000}
    assert not false, f"false primitives: {false}"
    assert model.primitives[1000]


def test_five_hits_in_one_crossing_skip_the_last_hits_oldest_group():
    event = scenarios.five_hits_one_crossing(t0=201)
    model = run(event)
    last = max(event.hits, key=lambda h: (h.start, h.lane))
    assert (last.layer, last.stamp - 201, last.start) == (3, 15, 219)

    # The fifth hit is released at s - 6 and cannot issue a word of group 200 before its read.
    pg = last.column >> 3
    assert release_cycle(last.start) + 4 + ISSUE_CYCLES >= read_cycle(200, pg)
    for word in model.words[0]:
        assert word.cycle < read_cycle(word.t0g, word.pg), word
    own = [key for key in hit_words(last, 1 << 15) if key[0] == 200]
    assert own and model.counters["skipped_words_sl0"] >= len(own)
    assert model.counters["skipped_words_sl0"] == model.votes[0].counters["skipped_words"]
    assert model.counters["late_pair_votes_sl0"] == 0

    # Without its layer-3 flags the muon's slot stays below the threshold, and later groups keep them.
    assert not (model.planes[0][201] & 0b1000).any()
    assert (model.planes[0][202] & 0b1000).any()
    assert not [s for s in model.segments[0] if s.t0 == 201]


def test_four_peaks_in_one_group_are_sent_in_slot_order():
    import make_cases

    model = run(make_cases.four_peaks_one_group(0x200, 0x240))
    make_cases.four_peaks_check(model, 0x240)


def test_clean_five_hit_track_skips_no_word():
    import make_cases

    model = run(make_cases.track_five_hits(0x200, 0x242), delay=None)
    make_cases.track_five_hits_check(model, 0x242)
