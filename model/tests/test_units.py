import os
import random
import shutil
from collections import Counter

import numpy as np
import pytest

from dtt import generator, projection, scenarios
from dtt.cases import check_case
from dtt.geometry import (CELL_PITCH, LAYER_H, N_GROUP, N_PG, N_VPORT, N_WAY, address_of, read_cycle,
                          release_cycle, way_of, wire_x)
from dtt.lanes import Hit, Receiver, hit_words, idle_word, serialize, word_lock
from dtt.pairs import PairVotes, RuleVotes, planes_of
from dtt.pairs import hit_words as hit_words_of
from dtt.secded import SECDED64
from dtt.trigger import POPCOUNT, Config, TriggerModel, find_peaks, plateau
from make_cases import COMMITTED

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases")


# LINK

def test_sync_locks_only_at_the_true_rotation():
    words = [idle_word(count) for count in range(5000)]
    bits = serialize(words)
    assert word_lock(bits, 0)
    for rotation in range(1, 12):
        assert not word_lock(bits, rotation), rotation


def test_sync_and_type_alone_hold_for_five_words_at_a_wrong_rotation():
    bits = serialize([idle_word(count) for count in range(5000)])
    longest = {}
    for rotation in range(12):
        run = best = 0
        for w in range((len(bits) - rotation) // 12):
            word = int("".join(map(str, bits[rotation + 12 * w: rotation + 12 * w + 12])), 2)
            run = run + 1 if word >> 11 == 0 and (word >> 6) & 15 == 0b1101 else 0
            best = max(best, run)
        longest[rotation] = best
    assert longest[0] == 5000
    assert max(longest[r] for r in range(1, 12)) == 5 == longest[4]


def test_stamp_extension_across_the_wrap():
    receiver = Receiver()
    head, tail = hit_words(37, 4094, 13)
    lines = [[idle_word(4093 + i) for _ in range(16)] for i in range(6)]
    lines[3][3], lines[4][3] = head, tail                   # S = 4096 (count 000)
    hits = receiver.run(4093, lines)
    assert len(hits) == 1
    hit = hits[0]
    assert (hit.sl, hit.layer, hit.column, hit.stamp, hit.fine, hit.start) == (0, 1, 37, 4094, 13, 4096)


def test_receiver_counts_link_errors():
    lines = [[idle_word(i) for _ in range(16)] for i in range(10)]
    lines[1][0] ^= 0x040                                    # sync
    lines[2][1] = (3 << 10) | 1                              # tail without head
    head, tail = hit_words(2, 3, 4)
    lines[3][2] = head                                       # head without tail
    lines[5][4], lines[6][4] = head, tail ^ 2                # parity
    receiver = Receiver()
    assert receiver.run(0, lines) == []
    assert [sum(receiver.errors[n]) for n in Receiver.ERRORS] == [1, 0, 1, 1, 1]


# PROJECTION

def test_projection_ranges_match_geometry():
    for layer in range(4):
        for fine in range(32):
            fields = projection.unpacked(layer, fine)
            for k in range(16):
                for p, (lo, hi) in enumerate(projection.ranges_at(fields, k)):
                    assert (lo, hi) == projection.bin_range(layer, fine, k, p >> 2, p & 3)


def test_projection_covers_true_tracks():
    rng = random.Random(4)
    for _ in range(3000):
        tan = rng.uniform(-1, 0.999)
        x_ref = rng.uniform(2000, 60000)
        layer = rng.randrange(4)
        x = x_ref + tan * (layer - 1.5) * LAYER_H
        column = int(np.floor((x - wire_x(layer, 0)) / CELL_PITCH + 0.5))
        drift = int(round(abs(x - wire_x(layer, column))))
        if drift > 511:
            continue
        k, fine = divmod(drift, 32)
        lr = 1 if x > wire_x(layer, column) else 0
        s = int((tan + 1) * 2)
        lo, hi = projection.ranges_at(projection.unpacked(layer, fine), k)[4 * lr + s]
        assert column + lo <= int(x_ref // CELL_PITCH) <= column + hi


# HISTOGRAM

def test_way_mapping_is_a_bijection():
    seen = set()
    for group in range(N_GROUP):
        for pg in range(N_PG):
            for layer in range(4):
                seen.add((way_of(group, pg, layer), address_of(group, pg)))
    assert len(seen) == 1024
    assert {w for w, _ in seen} == set(range(N_WAY))
    assert {a for _, a in seen} == set(range(64))


def test_way_mapping_follows_the_interface():
    for group in range(N_GROUP):
        for pg in range(N_PG):
            for layer in range(4):
                high, low = pg >> 1, pg & 1
                way = 8 * ((high + group) % 2) + (4 * low + layer + 2 * group + 3 * high) % 8
                assert way_of(group, pg, layer) == way
                assert address_of(group, pg) == 2 * group + (pg >> 2)
    assert [way_of(5, pg, 2) for pg in range(8)] == [12, 8, 7, 3, 10, 14, 5, 1]


def test_scan_cycle_reads_eight_ways_once():
    for group in range(N_GROUP):
        per_way = Counter()
        for k in range(4):
            ways = [way_of(group, pg, layer) for pg in (2 * k, 2 * k + 1) for layer in range(4)]
            assert len(set(ways)) == 8, (group, k)
            per_way.update(ways)
        assert set(per_way.values()) == {2} and len(per_way) == N_WAY


def test_way_mapping_spreads_a_clustered_shower():
    event = generator.clustered_shower(0, 200, 50, seed=2)
    generator.schedule(event, seed=3)
    pairing = PairVotes(0)
    for hit in sorted(event.hits, key=lambda h: (h.start, h.lane)):
        pairing.receive(hit)
    per_way = np.zeros(N_WAY, dtype=int)
    for _, hit, kmask in pairing.expansions:
        for t0g, pg in hit_words_of(hit, kmask):
            per_way[way_of(t0g >> 1, pg, hit.layer)] += 1
    assert per_way.sum() > 0
    assert (per_way > 0).all()
    assert per_way.max() <= 2 * per_way.mean()


# Known miss: the ring turn still has the all-ones column, which the histogram's scan
# write-back relies on, so a stale word with one upset can decode as current.
@pytest.mark.xfail(strict=True, reason="ring turn on an even-weight column (review row 19)")
def test_stale_word_with_one_upset_reads_as_zero():
    rng = random.Random(5)
    for _ in range(20):
        data = rng.getrandbits(64)
        for turn in range(2):
            stale = SECDED64.encode(data, 1 - turn)
            assert SECDED64.decode(stale, turn) == (0, False, True)
            for bit in range(72):
                assert SECDED64.decode(stale ^ (1 << bit), turn) == (0, False, True), bit


def test_current_word_with_one_upset_is_corrected():
    rng = random.Random(6)
    data = rng.getrandbits(64)
    for turn in range(2):
        word = SECDED64.encode(data, turn)
        for bit in range(72):
            assert SECDED64.decode(word ^ (1 << bit), turn) == (data, True, False), bit


# PEAKS

def plane(entries):
    counts = np.zeros((4, 64), dtype=np.int8)
    for (s, b), value in entries.items():
        counts[s, b] = value
    return counts


def test_peak_tie_rule_takes_the_last_of_a_slope_plateau():
    counts = plane({(1, 20): 4, (2, 20): 4, (3, 20): 4, (0, 20): 2})
    assert find_peaks(counts, 3) == [(4, 3, 20)]
    assert plateau(counts, 3, 20) == (1, 3)


def test_peak_tie_rule_in_position_and_diagonal():
    assert find_peaks(plane({(2, 10): 3, (2, 11): 3}), 3) == [(3, 2, 11)]
    assert find_peaks(plane({(1, 12): 4, (2, 11): 4}), 3) == [(4, 2, 11)]
    assert find_peaks(plane({(2, 11): 4, (1, 12): 4}), 3) == [(4, 2, 11)]
    assert find_peaks(plane({(0, 0): 3, (3, 63): 3}), 3) == [(3, 0, 0), (3, 3, 63)]


def test_peak_threshold_and_position_order():
    counts = plane({(0, 5): 3, (2, 30): 4, (1, 50): 3, (3, 60): 2, (3, 5): 3})
    assert find_peaks(counts, 3) == [(3, 0, 5), (3, 3, 5), (4, 2, 30), (3, 1, 50)]
    assert find_peaks(counts, 4) == [(4, 2, 30)]


class NoHits:
    hits = []


def test_first_two_peaks_in_position_order_are_candidates():
    model = TriggerModel(Config(threshold=2))
    model.votes[0] = NoHits()
    model.planes[0][201] = np.zeros((4, 64), dtype=np.uint8)
    model.planes[0][200] = np.zeros((4, 64), dtype=np.uint8)
    for b, flags in ((40, 0b1111), (5, 0b0011), (20, 0b0111)):
        model.planes[0][200][1, b] = flags
    model.planes[0][201][2, 9] = 0b0011
    model._segments(0, 190, 210)
    assert [(c.t0, c.rank, c.bin, c.index()) for c in model.candidates[0]] == [
        (200, 0, 5, 0), (200, 1, 20, 1), (201, 0, 9, 2)]
    assert model.counters["extra_peaks_sl0"] == 1
    assert [c.result_cycle() for c in model.candidates[0]] == [2 * 200 + 60 + 29 + i for i in (0, 1, 2)]
    assert POPCOUNT[3] == 2


# CASES

@pytest.mark.parametrize("name", COMMITTED)
def test_committed_case_matches_model(name):
    assert check_case(os.path.join(CASES, name)) == []


def test_case_checker_fails_on_a_changed_frame(tmp_path):
    source = os.path.join(CASES, "review_vertical_871mm")
    target = tmp_path / "bad"
    shutil.copytree(source, target)
    lines = (target / "expect.txt").read_text().split("\n")
    index = next(i for i, line in enumerate(lines) if line.startswith("418 "))
    bx, frame = lines[index].split()
    lines[index] = f"{bx} {int(frame, 16) ^ (1 << 20):024x}"
    (target / "expect.txt").write_text("\n".join(lines))
    problems = check_case(str(target))
    assert len(problems) == 1 and problems[0].startswith("bx 418")


# DEADLINE AND VOTE PATH

def background_model(crossings, seed):
    event = generator.design_background(0, crossings, seed=seed)
    model = TriggerModel(Config())
    model.run_lines(0, generator.lane_words(event, seed=seed + 1))
    return event, model


def test_late_pair_votes_come_only_from_queued_hits():
    event, model = background_model(4000, 8)
    total = 0
    for sl in range(2):
        functional = PairVotes(sl)
        for hit in sorted(model.votes[sl].hits, key=lambda h: (h.start, h.lane)):
            functional.receive(hit)
        for a, b in functional.pairs:
            late = sum(1 for t0 in range(max(a.stamp, b.stamp) - 15, min(a.stamp, b.stamp) + 1)
                       if max(a.start, b.start) > (t0 & ~1) + 20)
            if late:
                assert max(a.start - a.stamp, b.start - b.stamp) > 4
            total += late
        assert functional.counters["late_pair_votes"] == model.counters[f"late_pair_votes_sl{sl}"]
        assert functional.counters["store_overflow"] == model.counters[f"store_overflow_sl{sl}"]
    assert total > 0


@pytest.mark.parametrize("start, pairs", [(120, True), (121, False)])
def test_stored_hit_is_live_until_its_stamp_plus_20(start, pairs):
    first = Hit(0, 0, 10, 100, 5, start=102)
    second = Hit(0, 1, 10, 115, 5, start=start)
    model = TriggerModel(Config())
    model.run_hits([first, second], 90, 200)
    assert sorted(model.planes[0]) == ([100] if pairs else [])
    assert model.counters["late_pair_votes_sl0"] == 0


def test_every_vote_word_issued_before_its_read_in_a_free_cycle_of_its_way():
    from dtt.tablepath import scan_half
    event, model = background_model(3000, 31)
    for sl in range(2):
        assert model.words[sl]
        for word in model.words[sl]:
            assert word.t0g % 2 == 0 and word.cycle < read_cycle(word.t0g, word.pg), word
            assert word.way >> 3 != scan_half(word.cycle) and word.port == word.way & 7, word
            assert (word.way, word.addr) == (way_of(word.t0g >> 1, word.pg, word.layer),
                                             address_of(word.t0g >> 1, word.pg))


def test_at_most_one_word_per_port_and_cycle():
    event, model = background_model(3000, 37)
    for sl in range(2):
        per_cycle = Counter(word.cycle for word in model.words[sl])
        assert max(per_cycle.values()) <= N_VPORT
        assert max(Counter((word.cycle, word.port) for word in model.words[sl]).values()) == 1


def test_handover_order_and_first_word_after_release():
    event, model = background_model(3000, 33)
    for sl in range(2):
        cycles = [word.cycle for word in model.words[sl]]
        assert cycles == sorted(cycles)
        released = [release_cycle(hit.start) for hit in model.votes[sl].hits]
        assert min(cycles) >= min(released) + 6


def test_planes_are_the_landed_words_and_equal_the_pair_rule_without_skips():
    event, model = background_model(3000, 35)
    for sl in range(2):
        skipped = model.counters[f"skipped_words_sl{sl}"] + model.counters[f"way_drops_sl{sl}"]
        functional = PairVotes(sl)
        for hit in model.votes[sl].hits:
            functional.receive(hit)
        expected = planes_of(functional.expansions)
        if skipped:
            for t0, plane in model.planes[sl].items():
                assert not (plane & ~expected.get(t0, 0)).any(), t0
        else:
            assert sorted(model.planes[sl]) == sorted(expected)
            for t0, plane in expected.items():
                assert (model.planes[sl][t0] == plane).all(), t0


# HISTOGRAM RING

def ring_run():
    from dtt import ring
    event, model = background_model(1200, 21)
    first_t0g, last_t0g = -16, 1200 + 16
    return ring, model, first_t0g, last_t0g


def test_ring_with_turn_check_equals_the_model_planes():
    ring, model, first_t0g, last_t0g = ring_run()
    planes, memory = ring.replay(model.landed[0], first_t0g, last_t0g)
    assert memory.uncorrectable == 0 and memory.corrected == 0
    for t0 in range(first_t0g, last_t0g + 2):
        expected = model.planes[0].get(t0, np.zeros((4, 64), dtype=np.uint8))
        assert (planes[t0] == expected).all(), t0


def test_ring_reads_a_missed_clear_as_zero():
    ring, model, first_t0g, last_t0g = ring_run()
    planes0 = model.planes[0]
    busy = max(range(first_t0g + 64, last_t0g - 64, 2),
               key=lambda g: sum(int(planes0.get(g + i, np.zeros(1)).any()) for i in range(2)))
    scan = 2 * busy + 60
    state = {}

    def skip_clear(memory, cycle):
        # Keep the group's words as they were before its scan, as if the clear write were lost.
        if cycle >= scan and "saved" not in state:
            state["saved"] = [list(way) for way in memory.words]
        if cycle > scan and "restored" not in state and "saved" in state:
            for pg in range(N_PG):
                for layer in range(4):
                    w, a = way_of(busy >> 1, pg, layer), address_of(busy >> 1, pg)
                    memory.words[w][a] = state["saved"][w][a]
            state["restored"] = True

    planes, memory = ring.replay(model.landed[0], first_t0g, last_t0g, upset=skip_clear)
    assert memory.uncorrectable > 0
    for t0 in range(first_t0g, last_t0g + 2):
        expected = planes0.get(t0, np.zeros((4, 64), dtype=np.uint8))
        assert (planes[t0] == expected).all(), t0


# CASE WRITERS

def bound_run(event, first, delay=None):
    """The model with every word of the pair rule, so that a property check can be seen to pass
    whatever the vote path does."""
    model = TriggerModel(scenarios.DEFAULT, vote_path=RuleVotes, land=lambda words: (words, Counter()))
    model.run_lines(first, scenarios.stream(event, 0, delay) + scenarios.idle_lines(first + 200, 64))
    return model


def test_case_property_checks_fail_on_a_wrong_model():
    import make_cases

    event, own = make_cases.muon_cell_repeats(0x200, 0x240)
    model = bound_run(event, 0x200, delay=0)
    make_cases.muon_cell_repeats_check(model, 0x240, own)
    later = next(h for h in event.hits if h.layer == 2 and h.stamp == own.stamp + 1)
    with pytest.raises(ValueError):
        make_cases.muon_cell_repeats_check(model, 0x240, later)

    model = bound_run(make_cases.four_peaks_one_group(0x200, 0x240), 0x200, delay=1)
    make_cases.four_peaks_check(model, 0x240)
    with pytest.raises(ValueError):
        make_cases.four_peaks_check(model, 0x242)

    model = bound_run(make_cases.track_five_hits(0x200, 0x242), 0x200)
    make_cases.track_five_hits_check(model, 0x242)
    with pytest.raises(ValueError):
        make_cases.track_five_hits_check(model, 0x243)


def test_dump_core_writes_the_vote_words_and_counts(tmp_path):
    import dump_core

    hits, frames, _ = dump_core.dump(os.path.join(CASES, "single_muon"), str(tmp_path), dump_core.RX_LATENCY)
    assert hits == 8 and frames > 0
    votes = (tmp_path / "core_votes.txt").read_text().split("\n")
    assert votes[0].startswith("vote ") and all(len(v.split()) == 11 for v in votes if v)
    counts = (tmp_path / "core_expect.txt").read_text()
    for name in ("late_pairs", "skipped_words", "way_drops"):
        assert f"count {name}_sl0 0" in counts and f"count {name}_sl1 0" in counts


def test_association_store_keeps_the_oldest_of_three_hits_in_a_cell():
    from dtt.trigger import association_store
    muon = Hit(0, 2, 20, 1010, 12, start=1011)
    repeats = [Hit(0, 2, 20, 1011, 14, start=1012), Hit(0, 2, 20, 1012, 10, start=1013)]
    fourth = Hit(0, 2, 20, 1013, 3, start=1014)
    kept, dropped = association_store([muon] + repeats + [fourth])
    assert kept == [muon] + repeats
    assert dropped == 1
    late = Hit(0, 2, 20, 1040, 3, start=1041)
    kept, dropped = association_store([muon] + repeats + [late])
    assert late in kept and dropped == 0
