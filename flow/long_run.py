#!/usr/bin/env python3
"""Long runs at the pins: the design background and the full-lane burst, frames and event counters."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases as cases  # noqa: E402
from dtt import generator, scenarios  # noqa: E402
from dtt.trigger import TriggerModel  # noqa: E402

LANES = 16
SETTLE = 40          # crossings after the last stimulus line before the counters are read


def counter_reads(hits):
    """No hit may be lost or released late; every hit must be written into its lane FIFO."""
    reads = []
    for sl in range(2):
        reads.append((cases.counter_address(cases.VOTE_EVENT, sl, 6), 0))     # late release
    for lane in range(LANES):
        written = sum(1 for hit in hits if hit.lane == lane)
        reads.append((cases.counter_address(cases.LANE_EVENT, lane, 7), written))
        for bit in (1, 3, 6):                                                   # parity, uncorrectable, overflow
            reads.append((cases.counter_address(cases.LANE_EVENT, lane, bit), 0))
    return reads


def write_run(folder, event, seed, comment, counters):
    case = cases.TopCase(event, seed)
    cases.prepare(case)
    model = TriggerModel(scenarios.DEFAULT)
    frames = model.run_hits(case.hits, case.first, case.first + len(case.lines))

    # The counter run checks no frame, so that the first wrong frame does not end it
    # before the counters are read.
    if counters:
        for t0 in frames:
            case.flags[t0] = "any"
        line = len(case.lines) - cases.TAIL_IDLES + SETTLE
        for address, value in counter_reads(case.hits):
            case.accesses.append(f"at @{line} read {address:x} {value:x}")
    case.save(folder, comment, frames)
    return model.counter_summary()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--crossings", type=int, default=20000, help="length of the background run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds per run")
    args = parser.parse_args()

    out = os.path.join(args.build, "long")
    runs = []
    background = generator.design_background(0x100, args.crossings, seed=args.seed)
    burst = generator.full_lane_burst(0x300, 200, 0x340, seed=13)
    for name, event, seed, comment in (
            ("background", background, args.seed + 1,
             f"Design background, {args.crossings} crossings, seed {args.seed}"),
            ("burst", burst, 0, "Every lane full for 16 crossings")):
        for counters in (False, True):
            folder = os.path.join(out, f"long_{name}_{'counters' if counters else 'frames'}")
            summary = write_run(folder, event, seed, comment, counters)
            runs.append(folder)
        print(f"long_run: {name}: model counters " +
              ", ".join(f"{key} {value}" for key, value in sorted(summary.items()) if value))

    env = dict(os.environ, BUILD_DIR=os.path.join(args.build, "tb"), CASE_TIMEOUT=str(args.timeout),
               TMPDIR="/tmp")
    result = subprocess.run([os.path.join(ROOT, "tb", "top", "run.sh")] + runs, cwd=ROOT, env=env)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
