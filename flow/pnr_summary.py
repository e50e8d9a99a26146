#!/usr/bin/env python3
"""Summarise one place-and-route run from its log and JSON report as Markdown."""
import argparse
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "CLKDIVF", "ECLKSYNCB"]
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
BANDS = re.compile(r"tmr_bands: (\d+) copy flip-flops checked, (\d+) outside their band")


def fail(message):
    print(f"pnr_summary: {message}", file=sys.stderr)
    sys.exit(1)


def last_fmax(log):
    """The Fmax lines of the last timing report in the log, which is the routed one."""
    blocks = []
    current = {}
    for line in log.splitlines():
        match = FMAX.search(line)
        if match:
            current[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        elif current:
            blocks.append(current)
            current = {}
    if current:
        blocks.append(current)
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder with pnr.log, report.json and stdout.txt")
    args = parser.parse_args()

    log_path = os.path.join(args.run, "pnr.log")
    if not os.path.exists(log_path):
        fail(f"{log_path} is missing")
    with open(log_path) as handle:
        log = handle.read()
    routed = "Routing complete" in log or "Router2 time" in log or "Routing.." in log
    blocks = last_fmax(log)

    print(f"# Place and route, {args.run}\n")
    for line in log.splitlines():
        if line.startswith("ERROR"):
            print(f"    {line}")
    print()

    # UTILISATION
    report_path = os.path.join(args.run, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        print("| Resource | Used | Available | Share |\n|---|---|---|---|")
        for name in RESOURCES:
            entry = report["utilization"].get(name)
            if entry is None:
                fail(f"{name} missing from the utilisation report")
            share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
            print(f"| {name} | {entry['used']} | {entry['available']} | {share:.0f} % |")
        print()
    else:
        report = None
        print("No report.json: the run stopped before the final report.\n")

    # CLOCKS
    if not blocks:
        print("No timing report in the log: the run stopped before placement timing.\n")
    else:
        stage = "routed" if routed else "placed, estimate"
        print(f"| Clock | Fmax, MHz ({stage}) | Target, MHz | Result |\n|---|---|---|---|")
        for clock, (achieved, result, target) in sorted(blocks[-1].items()):
            print(f"| {clock} | {achieved:.1f} | {target:.1f} | {result} |")
        print()

    # HOLD
    holds = HOLD.findall(log)
    if routed:
        print(f"Hold and minimum-delay violations: {holds[-1] if holds else 0} reported by the router's timing check.\n")
    else:
        print("Hold: not checked, the run did not finish routing.\n")

    # TRIPLICATED COPIES
    stdout_path = os.path.join(args.run, "stdout.txt")
    bands = BANDS.findall(open(stdout_path).read()) if os.path.exists(stdout_path) else []
    if bands:
        print(f"Copy bands: {bands[-1][0]} copy flip-flops checked, {bands[-1][1]} outside their band.\n")
    else:
        print("Copy bands: not checked, the post-route check did not run.\n")

    # WORST PATHS
    if report is not None:
        print("Worst path of each clock pair:\n")
        for path in report["critical_paths"]:
            steps = path["path"]
            delay = sum(step["delay"] for step in steps)
            start = steps[0]["from"]["cell"] if steps else "?"
            end = steps[-1]["to"]["cell"] if steps else "?"
            print(f"- {path['from']} -> {path['to']}: {delay:.2f} ns, {len(steps)} steps, {start} -> {end}")
        print()


if __name__ == "__main__":
    main()
