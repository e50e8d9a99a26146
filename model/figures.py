#!/usr/bin/env python3
"""Run the model's figure runs and write their records into runs/model/."""

import argparse
import math
import os
import subprocess
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dtt import generator, queues, scenarios  # noqa: E402
from dtt.evaluate import efficiency, false_segment_classes, loss_classes  # noqa: E402
from dtt.trigger import Config, TriggerModel  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=REPO, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain"], cwd=REPO, capture_output=True, text=True)
    if head.returncode:
        return "unknown (git failed)"
    return head.stdout.strip() + (" with uncommitted changes" if dirty.stdout.strip() else "")


def histogram_table(title, values, unit):
    counts = Counter(values)
    lines = [f"| {title} | {unit} |", "|---|---|"]
    for value in sorted(counts):
        lines.append(f"| {value} | {counts[value]} |")
    return "\n".join(lines)


def hit_statistics(model):
    words = []
    expansions = []
    for votes in model.votes:
        per_hit = Counter()
        per_hit_words = Counter()
        for _, hit, _, hit_words in votes.expansions:
            per_hit[id(hit)] += 1
            per_hit_words[id(hit)] += len(hit_words)
        expansions.extend(per_hit.values())
        words.extend(per_hit_words.values())
    return words, expansions


def binomial(found, total):
    p = found / total if total else 0.0
    return p, math.sqrt(p * (1 - p) / total) if total else 0.0


def study_config(args):
    base = scenarios.DEFAULT
    return Config(base.threshold, base.chi2_cut, base.prune_tol, base.match_window, comb_cap=args.comb_cap,
                  assoc_below=args.assoc_below, ghost_after=not args.no_ghost_after,
                  cand_per_slot=args.cand_per_slot, hits_per_layer=args.hits_per_layer)


def header(title, command, config):
    text = (f"# {title}\n\nCommand: `{command}`\n\nCommit: {commit()}\n\n"
            f"Configuration: threshold {config.threshold}, chi-square cut {config.chi2_cut} u^2, "
            f"pruning tolerance {config.prune_tol} u, match window {config.match_window} u.\n\n")
    if config.assoc_below:
        text += (f"This is a study outside the specification: a hit is associated when its bin range reaches "
                 f"any bin from b - {config.assoc_below} to b.\n\n")
    return text


def counters_table(model):
    rows = ["| Counter | Value |", "|---|---|"]
    for name, value in sorted(model.counter_summary().items()):
        rows.append(f"| {name} | {value} |")
    return "\n".join(rows)


# DESIGN BACKGROUND

def background(args, command):
    started = time.time()
    event = generator.design_background(0, args.crossings, seed=args.seed)
    lines = generator.lane_words(event, seed=args.seed + 1)
    config = study_config(args)
    model = TriggerModel(config)
    model.run_lines(0, lines)
    elapsed = time.time() - started

    found, total, false, sent = efficiency(model, event)
    n_hits = [len(event.hits) / args.crossings / 2]
    p, error = binomial(found["all"], total["all"])
    rows = ["| Tracks | Four-hit tracks | Found at the right crossing | Efficiency |", "|---|---|---|---|"]
    rows.append(f"| all | {total['all']} | {found['all']} | {100 * p:.2f} +- {100 * error:.2f} % |")
    for phase in range(4):
        pp, ee = binomial(found[phase], total[phase])
        rows.append(f"| t0 mod 4 = {phase} | {total[phase]} | {found[phase]} | {100 * pp:.2f} +- {100 * ee:.2f} % |")

    words, expansions = hit_statistics(model)
    combos = model.stats["combinations_per_candidate"]
    depth = []
    late = 0
    waits = []
    for votes in model.votes:
        d, l, w = queues.simulate(votes.expansions)
        depth.append(max(d))
        late += l
        waits.extend(w)

    text = header("Design background: efficiency, ghosts, candidates and combinations", command, config)
    text += (f"The run has {args.crossings} crossings with {len(event.muons)} muons and "
             f"{n_hits[0]:.3f} hits per crossing and superlayer. It took {elapsed:.0f} s.\n\n")
    text += "## Right-crossing efficiency of four-hit superlayer tracks\n\n" + "\n".join(rows) + "\n\n"
    verdict = "met" if p >= 0.95 else "not met"
    if p >= 0.95 and p - error < 0.95:
        verdict += ", but by less than one binomial error"
    text += (f"The target of at least 95 % is {verdict}. A track is found when a sent primitive "
             f"of its crossing holds a segment of its superlayer within 512 u of the true position.\n\n")
    losses = loss_classes(model, event)
    text += "Lost tracks by the first stage that misses them:\n\n| Stage | Tracks |\n|---|---|\n"
    text += "".join(f"| {name} | {count} |\n" for name, count in losses.most_common()) + "\n"
    text += "## False primitives\n\n"
    text += (f"{false} of {sent} sent primitives hold no segment of a muon of their crossing, which is "
             f"{false / args.crossings:.4f} per crossing. Their segments, by the nearest muon within 16 "
             f"crossings and 2048 u:\n\n")
    classes = false_segment_classes(model, event)
    text += "| Segment | Count |\n|---|---|\n" + "".join(f"| {name} | {classes[name]} |\n" for name in sorted(classes)) + "\n"
    text += "## Candidates and combinations\n\n"
    text += histogram_table("Candidates per voted slot", model.stats["candidates_per_slot"], "slots") + "\n\n"
    text += histogram_table("Combinations per candidate", [min(c, 16) for c in combos], "candidates (16 means 16 or more)") + "\n\n"
    text += f"The mean is {sum(combos) / max(len(combos), 1):.2f} combinations per candidate, the maximum {max(combos or [0])}.\n\n"
    text += "## Votes\n\n"
    text += histogram_table("Words per paired hit", [min(w, 20) for w in words], "hits (20 means 20 or more)") + "\n\n"
    text += f"The mean is {sum(words) / max(len(words), 1):.2f} words per paired hit, the maximum {max(words or [0])}.\n\n"
    text += histogram_table("Vote expansions per paired hit", expansions, "hits") + "\n\n"
    text += (f"The largest way queue in the queue model is {max(depth)} words, the longest wait {max(waits or [0])} "
             f"cycles, and {late} vote words are served after their group's scan has started.\n\n")
    lags = [h.start - h.stamp for v in model.votes for h in v.hits]
    beyond = sum(1 for lag in lags if lag > 5)
    text += histogram_table("Lane start minus stamp, crossings", lags, "hits") + "\n\n"
    text += (f"{beyond} of {len(lags)} hits start more than 5 crossings after their stamp, because two or more "
             f"hits were queued ahead of them. Only such hits can lose votes to the deadline, and they cause every "
             f"late pair vote below.\n\n")
    text += "## Counters\n\n" + counters_table(model) + "\n"
    return text


# BURSTS

def burst_record(name, event, model, seed):
    words, expansions = hit_statistics(model)
    lines = [f"### {name}\n"]
    lines.append(f"{len(event.hits)} hits, {sum(1 for v in model.votes for _ in v.hits)} received, "
                 f"{len(words)} of them paired.\n")
    lines.append(histogram_table("Words per paired hit", words, "hits") + "\n")
    lines.append(f"Mean {sum(words) / max(len(words), 1):.2f}, maximum {max(words or [0])} words per paired hit.\n")
    lines.append(histogram_table("Vote expansions per paired hit", expansions, "hits") + "\n")
    rows = ["| Superlayer | Vote words | Largest way queue | Ways at that depth | Longest wait, cycles | Queue-late words | Late pair votes |",
            "|---|---|---|---|---|---|---|"]
    for sl, votes in enumerate(model.votes):
        if not votes.hits:
            continue
        depth, late, waits = queues.simulate(votes.expansions)
        n_words = sum(len(e[3]) for e in votes.expansions)
        rows.append(f"| {sl} | {n_words} | {max(depth)} | {depth.count(max(depth))} | {max(waits or [0])} | {late} | "
                    f"{votes.counters['late_pair_votes']} |")
    lines.append("\n".join(rows) + "\n")
    lines.append("Queue depth per way, superlayer 0: " + " ".join(str(d) for d in queues.simulate(model.votes[0].expansions)[0]) + "\n")
    starts = [h.start - h.stamp for v in model.votes for h in v.hits]
    lines.append(f"Lane start minus stamp: {min(starts)} to {max(starts)} crossings.\n")
    return "\n".join(lines) + "\n"


def bursts(args, command):
    text = header("Bursts: words per hit, vote expansions, way queues and late votes", command, study_config(args))
    text += ("The queue model gives every way of a superlayer one access per 80 MHz cycle (two per crossing). "
             f"A hit's words enter their way queues {queues.ISSUE_DELAY_BX} crossings and "
             f"{queues.EXPANSION_CYCLES} cycles after its lane start, the scan of group G puts its 64 words "
             "into the queues at bx = 4 G + 34, phase 1, and scan words go first, then the oldest group. "
             "A vote word served after its group's scan has started is queue-late. The model leaves out the "
             "lane merge, the limit of two expansions per cycle, the read-modify-write forwarding and the "
             "receiver's FIFO.\n\n")
    cases = [
        ("Full-lane burst, both superlayers", generator.full_lane_burst(0, 300, 100, seed=args.seed)),
        ("Clustered shower, superlayer 0", generator.clustered_shower(0, 300, 100, seed=args.seed)),
        ("Queued burst, superlayer 0, 8 hits per lane stamped within 4 crossings",
         generator.queued_burst(0, 300, 100, seed=args.seed)),
    ]
    for name, event in cases:
        lines = generator.lane_words(event, seed=args.seed + 1)
        model = TriggerModel(study_config(args))
        model.run_lines(0, lines)
        text += burst_record(name, event, model, args.seed)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figure", nargs="?", choices=["background", "bursts", "all"], default="all")
    parser.add_argument("--crossings", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(REPO, "runs", "model"))
    parser.add_argument("--assoc-below", type=int, default=0,
                        help="study only: also associate hits that reach this many bins below the candidate")
    parser.add_argument("--comb-cap", type=int, default=8,
                        help="study only: combinations fitted per candidate")
    parser.add_argument("--cand-per-slot", type=int, default=2, help="study only: candidates per slot")
    parser.add_argument("--hits-per-layer", type=int, default=2, help="study only: kept hits per layer")
    parser.add_argument("--no-ghost-after", action="store_true",
                        help="study only: ghost cancellation looks at no later crossing")
    args = parser.parse_args()
    command = "python3 model/figures.py " + " ".join(sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)
    for name, make in (("background", background), ("bursts", bursts)):
        if args.figure not in (name, "all"):
            continue
        text = make(args, command)
        suffix = f"_seed{args.seed}" if args.seed != 1 else ""
        suffix += f"_assoc_below{args.assoc_below}" if args.assoc_below else ""
        suffix += f"_comb_cap{args.comb_cap}" if args.comb_cap != 8 else ""
        suffix += "_no_ghost_after" if args.no_ghost_after else ""
        suffix += f"_cand{args.cand_per_slot}" if args.cand_per_slot != 2 else ""
        suffix += f"_hits{args.hits_per_layer}" if args.hits_per_layer != 2 else ""
        with open(os.path.join(args.out, f"{name}{suffix}.md"), "w") as handle:
            handle.write(text)
        print(text)


if __name__ == "__main__":
    main()
