#!/usr/bin/env python3
"""Turn a case folder into the processing core's lane hits and the model's expected outputs."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dtt.cases import CaseError, read_case, run_case  # noqa: E402
from dtt.geometry import CAND_PER_SLOT, LATENCY_BX, deadline  # noqa: E402
from dtt.pairs import late_pairs  # noqa: E402
from dtt.trigger import POPCOUNT, find_peaks  # noqa: E402

RX_LATENCY = 5      # crossings from the lane start S to the hit at the lane port


def pairs_of(path):
    """The vote path's pairs, which the late-pair count in the RTL's units needs."""
    if not hasattr(path, "pairs"):
        raise ValueError("the vote path model does not list its pairs")
    return path.pairs


def word_key(word):
    return (word.cycle, word.t0g, word.pg, word.layer, word.mask)


def extra_peak_slots(model, sl, first, end):
    slots = 0
    for t0, plane in model.planes[sl].items():
        if first - 16 <= t0 < end and len(find_peaks(POPCOUNT[plane], model.config.threshold)) > CAND_PER_SLOT:
            slots += 1
    return slots


def hit_id(key):
    if key is None:
        return "-"
    _, column, stamp, fine = key
    return f"{column}:{stamp}:{fine}"


def segment_line(segment, ghost):
    ids = " ".join(hit_id(key) for key in segment.ids)
    return (f"segment {segment.sl} {segment.t0} {segment.rank} {segment.hits} {segment.x_ref} "
            f"{segment.tan} {segment.chi2} {int(ghost)} {ids}\n")


def dump(folder, out, rx_latency):
    config, first, lines, _ = read_case(folder)
    model, frames, first = run_case(folder)
    end = first + len(lines) + 64
    os.makedirs(out, exist_ok=True)

    # INPUTS
    hits = sorted(model.votes[0].hits + model.votes[1].hits, key=lambda h: (h.start, h.lane))
    with open(os.path.join(out, "core_in.txt"), "w") as handle:
        handle.write(f"config {config.threshold} {config.chi2_cut} {config.prune_tol} {config.match_window}\n")
        handle.write(f"range {first} {end}\n")
        handle.write(f"rx_latency {rx_latency}\n")
        for hit in hits:
            handle.write(f"hit {hit.start + rx_latency} {hit.lane} {hit.layer} {hit.column} "
                         f"{hit.stamp} {hit.fine} {hit.start}\n")

    # LATE PAIRS AND VOTE WORDS, for diagnosis only
    with open(os.path.join(out, "core_pairs.txt"), "w") as handle:
        for sl in range(2):
            for other, hit in pairs_of(model.votes[sl]):
                earliest = max(other.stamp, hit.stamp) - 15
                if max(other.start, hit.start) > deadline(earliest):
                    handle.write(f"late_pair sl{sl} {other!r} {hit!r}\n")
    with open(os.path.join(out, "core_votes.txt"), "w") as handle:
        for sl in range(2):
            landed = Counter(word_key(w) for w in model.landed[sl])
            for w in model.words[sl]:
                kept = landed[word_key(w)] > 0
                landed[word_key(w)] -= kept
                handle.write(f"vote {sl} {w.cycle} {w.way} {w.addr} {w.turn} {w.t0g} {w.pg} {w.layer} "
                             f"{w.mask:016x} {int(kept)}\n")

    # EXPECTED OUTPUTS
    summary = model.counter_summary()
    with open(os.path.join(out, "core_expect.txt"), "w") as handle:
        for t0 in sorted(frames):
            handle.write(f"frame {t0} {frames[t0]:024x}\n")
        ghosts = {id(segment) for segment in model.ghosts}
        for sl in range(2):
            for segment in sorted(model.segments[sl] + [g for g in model.ghosts if g.sl == sl],
                                  key=lambda s: (s.t0, s.rank)):
                handle.write(segment_line(segment, id(segment) in ghosts))
        for sl in range(2):
            handle.write(f"count late_pairs_sl{sl} {late_pairs(pairs_of(model.votes[sl]))}\n")
            handle.write(f"count skipped_words_sl{sl} {model.counters[f'skipped_words_sl{sl}']}\n")
            handle.write(f"count way_drops_sl{sl} {model.counters[f'way_drops_sl{sl}']}\n")
            handle.write(f"count extra_peak_slots_sl{sl} {extra_peak_slots(model, sl, first, end)}\n")
            handle.write(f"count overflow_candidates_sl{sl} {model.counters[f'overflow_candidates_sl{sl}']}\n")
            fitted = sum(1 for s in model.segments[sl] + model.ghosts if s.sl == sl)
            handle.write(f"count segments_sl{sl} {fitted}\n")
        for name in sorted(summary):
            handle.write(f"model {name} {summary[name]}\n")
    return len(hits), len(frames), LATENCY_BX


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder with setup.txt, stim.txt and expect.txt")
    parser.add_argument("out", help="folder for core_in.txt, core_expect.txt, core_pairs.txt and core_votes.txt")
    parser.add_argument("--rx-latency", type=int, default=RX_LATENCY,
                        help="crossings from lane start to the lane port (default %(default)s)")
    args = parser.parse_args()
    try:
        hits, frames, _ = dump(args.case, args.out, args.rx_latency)
    except (CaseError, OSError, ValueError) as error:
        print(f"{args.case}: {error}", file=sys.stderr)
        return 1
    print(f"{args.case}: {hits} hits, {frames} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
