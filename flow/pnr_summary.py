#!/usr/bin/env python3
"""Summarise place-and-route runs as Markdown and hold them to the release gate."""
import argparse
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "CLKDIVF", "ECLKSYNCB"]
NUMBER = r"(\d+\.\d+|inf)"
FMAX = re.compile(rf"Max frequency for clock\s+'([^']+)': {NUMBER} MHz \((PASS|FAIL) at {NUMBER} MHz\)")
CROSS_FMAX = re.compile(rf"Max frequency for\s+((?:pos|neg)edge \S+)\s+->\s+((?:pos|neg)edge \S+)\s*: "
                        rf"{NUMBER} MHz \((PASS|FAIL) at {NUMBER} MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
BANDS = re.compile(r"tmr_bands: (\d+) copy flip-flops checked, (\d+) outside their band")
SEED = re.compile(r"--seed (\d+)")

# These let a missed clock, an unconstrained port or a failed step end with status 0.
FORBIDDEN = {"--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk", "--ignore-loops",
             "--force", "-f"}


def read(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read()


def judge(run):
    """Figures of one run and every reason it fails the gate. A missing file is a failure."""
    result = {"run": run, "seed": None, "clocks": {}, "hold": 0, "bands": None, "routed": False,
              "errors": [], "failures": []}
    failures = result["failures"]

    command = read(os.path.join(run, "command.txt"))
    if command is None:
        failures.append("command.txt is missing, the run did not start from flow/pnr.sh")
    else:
        match = SEED.search(command)
        result["seed"] = match.group(1) if match else None
        for option in sorted(FORBIDDEN & set(command.split())):
            failures.append(f"nextpnr was given {option}")

    status = read(os.path.join(run, "nextpnr.status"))
    if status is None:
        failures.append("nextpnr.status is missing, nextpnr did not return")
    elif status.strip() != "0":
        failures.append(f"nextpnr exited with status {status.strip()}")

    log = read(os.path.join(run, "pnr.log"))
    if log is None:
        failures.append("pnr.log is missing")
        return result
    if "Program finished normally." not in log:
        failures.append("nextpnr stopped before the end of its log")
    result["errors"] = [line.strip() for line in log.splitlines() if line.startswith("ERROR")]
    for line in result["errors"][:5]:
        failures.append(f"nextpnr: {line}")

    # ROUTED TIMING
    # The placer reports estimates, so only the report after routing counts.
    if "Routing complete." not in log:
        failures.append("routing did not complete")
    else:
        result["routed"] = True
        routed = log[log.rindex("Routing complete."):]
        for line in routed.splitlines():
            if "Max frequency for" not in line:
                continue
            match = FMAX.search(line)
            if match:
                clock, achieved, verdict, target = match.group(1), match.group(2), match.group(3), match.group(4)
            else:
                match = CROSS_FMAX.search(line)
                if not match:
                    failures.append(f"unparsed timing line: {line.strip()}")
                    continue
                clock = f"{match.group(1)} -> {match.group(2)}"
                achieved, verdict, target = match.group(3), match.group(4), match.group(5)
            result["clocks"][clock] = (float(achieved), float(target), verdict)
            if verdict != "PASS" or float(achieved) <= float(target):
                failures.append(f"{clock} reaches {float(achieved):.1f} MHz against {float(target):.1f} MHz")
        if not result["clocks"]:
            failures.append("no clock was timed after routing")

    # HOLD
    # nextpnr prints these lines only when there is a violation, and may still exit with 0.
    counts = [int(count) for count in HOLD_COUNT.findall(log)]
    paths = sum("Hold/min time violation for" in line for line in log.splitlines())
    result["hold"] = max(counts + [paths])
    if result["hold"]:
        failures.append(f"{result['hold']} hold or minimum-delay violations")

    # TRIPLICATED COPIES
    stdout = read(os.path.join(run, "stdout.txt")) or ""
    bands = BANDS.findall(stdout)
    if not bands:
        failures.append("the copy band check did not run")
    else:
        result["bands"] = (int(bands[-1][0]), int(bands[-1][1]))
        if result["bands"][0] == 0 or result["bands"][1]:
            failures.append(f"copy bands: {result['bands'][1]} of {result['bands'][0]} flip-flops outside their band")
    return result


def summarise(run):
    result = judge(run)
    print(f"# Place and route, {run}\n")
    for line in result["errors"]:
        print(f"    {line}")
    print()

    # UTILISATION
    report_path = os.path.join(run, "report.json")
    report = None
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        print("| Resource | Used | Available | Share |\n|---|---|---|---|")
        for name in RESOURCES:
            entry = report["utilization"].get(name)
            if entry is None:
                result["failures"].append(f"{name} missing from the utilisation report")
                continue
            share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
            print(f"| {name} | {entry['used']} | {entry['available']} | {share:.0f} % |")
        print()
    else:
        print("No report.json: the run stopped before the final report.\n")

    # CLOCKS
    if result["clocks"]:
        print("| Clock | Fmax, MHz (routed) | Target, MHz | Result |\n|---|---|---|---|")
        for clock, (achieved, target, verdict) in sorted(result["clocks"].items()):
            print(f"| {clock} | {achieved:.1f} | {target:.1f} | {verdict} |")
        print()

    print(f"Hold and minimum-delay violations: {result['hold']}.\n")
    if result["bands"]:
        print(f"Copy bands: {result['bands'][0]} copy flip-flops checked, {result['bands'][1]} outside their band.\n")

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

    if result["failures"]:
        print("Result: FAIL\n")
        for reason in result["failures"]:
            print(f"- {reason}")
        return 1
    print("Result: every clock and hold met")
    return 0


def gate(committed, others):
    results = [judge(committed)] + [judge(run) for run in others]
    names = [f"{committed} (committed)"] + others
    print("# Place and route over seeds\n")
    print("| Run | Seed | Clocks met | Worst margin | Hold violations | Copies outside band | Result |")
    print("|---|---|---|---|---|---|---|")
    for name, result in zip(names, results):
        clocks = result["clocks"]
        met = sum(verdict == "PASS" and achieved > target for achieved, target, verdict in clocks.values())
        margins = [100.0 * (achieved / target - 1) for achieved, target, _ in clocks.values()]
        margin = f"{min(margins):+.0f} %" if margins else "-"
        bands = result["bands"][1] if result["bands"] else "not checked"
        verdict = "FAIL" if result["failures"] else "pass"
        print(f"| {name} | {result['seed'] or '?'} | {met} of {len(clocks)} | {margin} | {result['hold']} "
              f"| {bands} | {verdict} |")
    print()

    clocks = sorted({clock for result in results for clock in result["clocks"]})
    if clocks:
        print("| Clock | Target, MHz | " + " | ".join(f"Seed {r['seed'] or '?'}, MHz" for r in results) + " |")
        print("|---|---|" + "---|" * len(results))
        for clock in clocks:
            target = next(r["clocks"][clock][1] for r in results if clock in r["clocks"])
            cells = [f"{r['clocks'][clock][0]:.1f}" if clock in r["clocks"] else "-" for r in results]
            print(f"| {clock} | {target:.1f} | " + " | ".join(cells) + " |")
        print()

    for name, result in zip(names, results):
        for reason in result["failures"]:
            print(f"- {name}: {reason}")
    if any(result["failures"] for result in results):
        print()

    passing = sum(not result["failures"] for result in results[1:])
    folders = [os.path.realpath(result["run"]) for result in results]
    seeds = [result["seed"] for result in results if result["seed"] is not None]
    if len(set(folders)) < len(folders) or len(set(seeds)) < len(seeds):
        print("Gate: FAIL, a run folder or seed is given twice")
        return 1
    if len(others) < 3:
        print(f"Gate: FAIL, {len(others)} other seeds given where three are needed")
        return 1
    if results[0]["failures"]:
        print("Gate: FAIL, the committed seed misses")
        return 1
    if not passing:
        print(f"Gate: FAIL, none of the {len(others)} other seeds meets every clock and hold")
        return 1
    print(f"Gate: pass, the committed seed and {passing} of {len(others)} others meet every clock and hold")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="run folders of flow/pnr.sh")
    parser.add_argument("--committed", help="run folder of the committed seed; the others are the further seeds")
    args = parser.parse_args()
    if args.committed:
        return gate(args.committed, args.runs)
    if len(args.runs) != 1:
        parser.error("one run folder, or --committed with the others")
    return summarise(args.runs[0])


if __name__ == "__main__":
    sys.exit(main())
