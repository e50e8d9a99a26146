#!/usr/bin/env python3
"""Run the model's figure runs and write their records into runs/model/."""

import argparse
import math
import os
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dtt import generator, scenarios, tablepath  # noqa: E402
from dtt.evaluate import efficiency, false_segment_classes, loss_classes  # noqa: E402
from dtt.geometry import read_cycle  # noqa: E402
from dtt.pairs import RuleVotes  # noqa: E402
from dtt.trigger import Config, TriggerModel  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def commit():
    # The records that this script writes do not count as changes to the model.
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=REPO, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                            ":(exclude)runs/model"], cwd=REPO, capture_output=True, text=True)
    if head.returncode:
        return "unknown (git failed)"
    return head.stdout.strip() + (" with uncommitted changes" if dirty.stdout.strip() else "")


def first_line(module):
    return (module.__doc__ or module.__name__).strip().splitlines()[0]


def histogram_table(title, values, unit):
    counts = Counter(values)
    lines = [f"| {title} | {unit} |", "|---|---|"]
    for value in sorted(counts):
        lines.append(f"| {value} | {counts[value]} |")
    return "\n".join(lines)


def binomial(found, total):
    p = found / total if total else 0.0
    return p, math.sqrt(p * (1 - p) / total) if total else 0.0


def all_land(words):
    return words, Counter()


def study_config(args):
    base = scenarios.DEFAULT
    return Config(base.threshold, base.chi2_cut, base.prune_tol, base.match_window, comb_cap=args.comb_cap,
                  cand_per_slot=args.cand_per_slot, hits_per_layer=args.hits_per_layer)


def header(title, command, config):
    return (f"# {title}\n\nCommand: `{command}`\n\nCommit: {commit()}\n\n"
            f"Vote path: {first_line(tablepath)}\n\n"
            f"Configuration: threshold {config.threshold}, chi-square cut {config.chi2_cut} u^2, "
            f"pruning tolerance {config.prune_tol} u, match window {config.match_window} u.\n\n")


def word_statistics(model):
    """Lead of each vote word before its scan read, and hits per release crossing."""
    leads = []
    for words in model.words:
        leads.extend(read_cycle(w.t0g, w.pg) - w.cycle for w in words)
    crowd = Counter()
    for path in model.votes:
        crowd.update(Counter(h.start for h in path.hits).values())
    return leads, crowd


# DESIGN BACKGROUND

def background_run(args, seed):
    started = time.time()
    event = generator.design_background(0, args.crossings, seed=seed)
    lines = generator.lane_words(event, seed=seed + 1)
    model = TriggerModel(study_config(args))
    model.run_lines(0, lines)
    found, total, false, sent = efficiency(model, event)
    leads, crowd = word_statistics(model)
    bound = TriggerModel(study_config(args), vote_path=RuleVotes, land=all_land)
    bound.run_lines(0, lines)
    bound_found = efficiency(bound, event)[0]
    return {
        "bound_found": bound_found,
        "seed": seed, "elapsed": time.time() - started, "muons": len(event.muons),
        "hits": len(event.hits) / args.crossings / 2, "found": found, "total": total, "false": false,
        "sent": sent, "losses": loss_classes(model, event), "classes": false_segment_classes(model, event),
        "candidates": Counter(model.stats["candidates_per_slot"]),
        "combinations": model.stats["combinations_per_candidate"],
        "words": sum(len(w) for w in model.words), "leads": leads, "crowd": crowd,
        "lags": Counter(h.start - h.stamp for path in model.votes for h in path.hits),
"summary": model.counter_summary(),
    }


def background(args, command):
    with ProcessPoolExecutor(max_workers=min(3, len(args.seeds))) as pool:
        runs = list(pool.map(background_run, [args] * len(args.seeds), args.seeds))
    config = study_config(args)
    text = header("Design background: efficiency, skipped words, ghosts, candidates and combinations", command,
                  config)
    text += (f"Each seed runs {args.crossings} crossings at the design background, with "
             f"{runs[0]['hits']:.3f} hits per crossing and superlayer for seed {runs[0]['seed']}.\n\n")

    text += "## Right-crossing efficiency of four-hit superlayer tracks\n\n"
    rows = ["| Seed | Four-hit tracks | Found | Efficiency | Slot 0 of the group | Slot 1 of the group "
            "| Pair rule, no word skipped |", "|---|---|---|---|---|---|---|"]
    found_all = total_all = bound_all = 0
    for run in runs:
        p, e = binomial(run["found"]["all"], run["total"]["all"])
        slots = []
        for phase in range(2):
            pp, ee = binomial(run["found"][phase], run["total"][phase])
            slots.append(f"{100 * pp:.2f} +- {100 * ee:.2f} %")
        pb, eb = binomial(run["bound_found"]["all"], run["total"]["all"])
        rows.append(f"| {run['seed']} | {run['total']['all']} | {run['found']['all']} | "
                    f"{100 * p:.2f} +- {100 * e:.2f} % | {slots[0]} | {slots[1]} | {100 * pb:.2f} +- {100 * eb:.2f} % |")
        found_all += run["found"]["all"]
        total_all += run["total"]["all"]
        bound_all += run["bound_found"]["all"]
    p, e = binomial(found_all, total_all)
    pb, eb = binomial(bound_all, total_all)
    rows.append(f"| all | {total_all} | {found_all} | {100 * p:.2f} +- {100 * e:.2f} % | | | "
                f"{100 * pb:.2f} +- {100 * eb:.2f} % |")
    text += "\n".join(rows) + "\n\n"
    met = [binomial(r["found"]["all"], r["total"]["all"])[0] >= 0.95 for r in runs]
    text += (f"The target of at least 95 % on each seed is {'met' if all(met) else 'not met'}. A track is "
             "found when a sent primitive of its crossing holds a segment of its superlayer within 512 u of "
             "the true position.\n\n")
    text += ("The last column runs the pair rule with every word landed, so the vote path's own losses are "
             "the difference between the two.\n\n")
    losses = sum((r["losses"] for r in runs), Counter())
    text += "Lost tracks of all seeds by the first stage that misses them:\n\n| Stage | Tracks |\n|---|---|\n"
    text += "".join(f"| {name} | {count} |\n" for name, count in losses.most_common()) + "\n"

    text += "## Vote words\n\n"
    rows = ["| Seed | Vote words | Per crossing and superlayer | Skipped | Late pair votes |",
            "|---|---|---|---|---|"]
    for run in runs:
        s = run["summary"]
        skipped = s["skipped_words_sl0"] + s["skipped_words_sl1"]
        late = s["late_pair_votes_sl0"] + s["late_pair_votes_sl1"]
        rows.append(f"| {run['seed']} | {run['words']} | {run['words'] / args.crossings / 2:.2f} | {skipped} | {late} |")
    text += "\n".join(rows) + "\n\n"
    leads = [lead for r in runs for lead in r["leads"]]
    text += histogram_table("Cycles from issue to the scan read, seed 1", [min(x, 40) for x in runs[0]["leads"]],
                            "words (40 means 40 or more)") + "\n\n"
    text += f"The smallest lead before the scan read over all seeds is {min(leads)} cycles.\n\n"
    crowd = sum((r["crowd"] for r in runs), Counter())
    text += histogram_table("Hits of one superlayer with one lane start, all seeds", sorted(crowd.elements()),
                            "crossings") + "\n\n"
    lags = sum((r["lags"] for r in runs), Counter())
    text += histogram_table("Lane start minus stamp, all seeds", sorted(lags.elements()), "hits") + "\n\n"
    beyond = sum(c for lag, c in lags.items() if lag > 4)
    text += (f"{beyond} of {sum(lags.values())} hits start more than 4 crossings after their stamp, which only "
             "a hit queued behind another can do. Only such hits lose pair votes to the deadline.\n\n")

    text += "## False primitives\n\n"
    false = sum(r["false"] for r in runs)
    sent = sum(r["sent"] for r in runs)
    text += (f"{false} of {sent} sent primitives hold no segment of a muon of their crossing, "
             f"{false / args.crossings / len(runs):.4f} per crossing. Their segments, by the nearest muon "
             "within 16 crossings and 2048 u:\n\n")
    classes = sum((r["classes"] for r in runs), Counter())
    text += "| Segment | Count |\n|---|---|\n" + "".join(f"| {n} | {classes[n]} |\n" for n in sorted(classes)) + "\n"

    text += "## Candidates and combinations, seed 1\n\n"
    text += histogram_table("Candidates per voted slot", sorted(runs[0]["candidates"].elements()), "slots") + "\n\n"
    combos = runs[0]["combinations"]
    text += histogram_table("Combinations per candidate", [min(c, 16) for c in combos],
                            "candidates (16 means 16 or more)") + "\n\n"
    text += (f"The mean is {sum(combos) / max(len(combos), 1):.2f} combinations per candidate, the maximum "
             f"{max(combos or [0])}.\n\n")

    text += "## Counters\n\n" + counters_table_from(runs) + "\n\n"
    text += "Run times: " + ", ".join(f"seed {r['seed']} {r['elapsed']:.0f} s" for r in runs) + ".\n"
    return text


def counters_table_from(runs):
    names = sorted(set().union(*(r["summary"] for r in runs)))
    rows = ["| Counter | " + " | ".join(f"Seed {r['seed']}" for r in runs) + " |", "|---|" + "---|" * len(runs)]
    for name in names:
        rows.append(f"| {name} | " + " | ".join(str(r["summary"][name]) for r in runs) + " |")
    return "\n".join(rows)


# BURSTS

def queue_behind(fixed, added, delay=1):
    """Give the added hits lane starts behind the fixed ones: ready at T + 1 + delay, two crossings
    per hit on the lane."""
    busy = {}
    for hit in fixed:
        busy.setdefault(hit.lane, set()).update((hit.start, hit.start + 1))
    for hit in sorted(added, key=lambda h: h.stamp):
        start = hit.stamp + 1 + delay
        taken = busy.setdefault(hit.lane, set())
        while start in taken or start + 1 in taken:
            start += 1
        hit.start = start
        taken.update((start, start + 1))


def burst_event(kind, seed):
    if kind == "full":
        return generator.full_lane_burst(0, 300, 100, seed=seed)
    if kind == "shower":
        return generator.clustered_shower(0, 300, 100, seed=seed)
    return generator.queued_burst(0, 300, 100, seed=seed)


def burst_model(event, seed, config):
    generator.schedule(event, seed=seed + 1)
    model = TriggerModel(config)
    model.run_hits(event.hits, event.first, event.first + event.length)
    return model


def burst_row(name, event, model):
    s = model.counter_summary()
    rows = []
    for sl in range(2):
        hits = model.votes[sl].hits
        if not hits:
            continue
        words = model.words[sl]
        rows.append(f"| {name} | {sl} | {len(hits)} | {len(words)} | {s[f'skipped_words_sl{sl}']} | "
                    f"{s[f'late_pair_votes_sl{sl}']} | {s[f'store_overflow_sl{sl}']} | "
                    f"{max(h.start for h in hits) - min(h.start for h in hits) + 1} |")
    return rows


def muon_scan(args, config):
    """A muon through the full-lane burst at each crossing offset, its hits queued behind the burst's."""
    rows = []
    for offset in range(-4, 81, 4):
        event = burst_event("full", args.seed)
        generator.schedule(event, seed=args.seed + 1)
        muon = generator.single_muon(0, 300, 100 + offset, 28.5 * 1024, 0.1)
        queue_behind(event.hits, muon.hits)
        event.hits += muon.hits
        event.muons = muon.muons
        model = TriggerModel(config)
        model.run_hits(event.hits, event.first, event.first + event.length)
        found, total, _, _ = efficiency(model, event)
        lags = [h.start - h.stamp for h in muon.hits]
        rows.append(f"| {offset} | {found['all']} of {total['all']} | {min(lags)} to {max(lags)} | "
                    f"{model.counters['skipped_words_sl0'] + model.counters['skipped_words_sl1']} |")
    return rows


def bursts(args, command):
    config = study_config(args)
    text = header("Bursts: skipped vote words and late pair votes", command, config)
    text += ("Every hit of a burst is received, stored for association and paired. Vote words that cannot "
             "be issued into their way before its scan read are skipped and counted by the vote path.\n\n")
    rows = ["| Burst | Superlayer | Hits | Vote words issued | Skipped words "
            "| Late pair votes | Store overflows | Span of lane starts, crossings |",
            "|---|---|---|---|---|---|---|---|"]
    for kind, name in (("full", "full-lane"), ("shower", "clustered shower"), ("queued", "queued")):
        event = burst_event(kind, args.seed)
        model = burst_model(event, args.seed, config)
        rows += burst_row(name, event, model)
    text += "\n".join(rows) + "\n\n"
    text += ("The full-lane burst puts 8 hits with stamps 2 apart on every lane of both superlayers from "
             "crossing 100, each starting 2 crossings after its stamp. The clustered shower fires every tube of "
             "columns 0 to 7 and 32 to 39 of superlayer 0 once within 16 crossings, and the queued burst puts 8 "
             "hits stamped within 4 crossings on every lane of superlayer 0.\n\n")
    text += "## A muon through the full-lane burst\n\n"
    text += ("A muon at x = 28.5 cells and tan theta = 0.1, at crossing 100 plus the offset, runs beside the "
             "burst's columns and shares its lanes. Its hits are ready one crossing after their stamp and queue behind the burst's "
             "hits on their lanes.\n\n")
    text += ("| Offset, crossings | Four-hit tracks found | Lane start minus stamp | Skipped words |\n"
             "|---|---|---|---|\n") + "\n".join(muon_scan(args, config)) + "\n"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figure", nargs="?", choices=["background", "bursts", "all"], default="all")
    parser.add_argument("--crossings", type=int, default=120000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--seed", type=int, default=1, help="seed of the bursts")
    parser.add_argument("--out", default=os.path.join(REPO, "runs", "model"))
    parser.add_argument("--comb-cap", type=int, default=8, help="study only: combinations fitted per candidate")
    parser.add_argument("--cand-per-slot", type=int, default=2, help="study only: candidates per slot")
    parser.add_argument("--hits-per-layer", type=int, default=2, help="study only: kept hits per layer")
    args = parser.parse_args()
    command = "python3 model/figures.py " + " ".join(sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)
    suffix = f"_comb_cap{args.comb_cap}" if args.comb_cap != 8 else ""
    suffix += f"_cand{args.cand_per_slot}" if args.cand_per_slot != 2 else ""
    suffix += f"_hits{args.hits_per_layer}" if args.hits_per_layer != 2 else ""
    for name, make in (("background", background), ("bursts", bursts)):
        if args.figure not in (name, "all"):
            continue
        text = make(args, command)
        with open(os.path.join(args.out, f"{name}{suffix}.md"), "w") as handle:
            handle.write(text)
        print(text)


if __name__ == "__main__":
    main()
