#!/usr/bin/env python3
"""Run the test suites listed in tests/suites.txt and hold each to its expected result."""
import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Suites of this group rebuild their shared binary, so they run one after another.
# The top-level suites share one too, but tb/top/run.sh locks its build, so they
# run side by side once the model exists.
SERIAL_GROUPS = {"core"}

# Seconds each suite took in a CI run, so that the longest start first. The
# first suite of a shared build carries its cost, and an unlisted suite starts last.
SECONDS = {"top-idle": 880, "core-idle": 630, "unit-seg": 240, "unit-corr": 170, "unit-ctrl": 160,
           "unit-link": 130, "unit-vote-burst": 110, "unit-vote": 100, "unit-hist": 100,
           "unit-link-drift": 90, "unit-vote-bad-entry": 90, "top-selftest": 55, "model": 45}


def read_suites(path):
    suites = []
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or fields[1] not in ("pass", "miss") or "|" not in fields[3]:
            raise SystemExit(f"{path}:{number}: expected 'NAME pass|miss GROUP COMMAND | REASON'")
        name, expect, group = fields[0], fields[1], fields[2]
        command, reason = (part.strip() for part in fields[3].rsplit("|", 1))
        suites.append({"name": name, "expect": expect, "group": group, "command": command, "reason": reason})
    return suites


def run(suite, logs):
    started = time.time()
    log = os.path.join(logs, suite["name"] + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(["bash", "-c", suite["command"]], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    return suite, result.returncode, time.time() - started, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=os.path.join(ROOT, "tests", "suites.txt"))
    parser.add_argument("--logs", default=os.path.join(ROOT, "build", "suites"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--names", nargs="*", default=[], help="suites to run by name")
    parser.add_argument("groups", nargs="*", help="groups to run, all when empty")
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)

    suites = [s for s in read_suites(args.list)
              if (not args.groups and not args.names) or s["group"] in args.groups or s["name"] in args.names]
    if not suites:
        print("run_suites: no suite selected")
        print("0 passed, 1 failed")
        return 1

    batches = [[s] for s in suites if s["group"] not in SERIAL_GROUPS]
    for group in sorted(SERIAL_GROUPS):
        serial = [s for s in suites if s["group"] == group]
        if serial:
            batches.append(serial)
    batches.sort(key=lambda batch: -sum(SECONDS.get(s["name"], 0) for s in batch))

    def run_batch(batch):
        return {s["name"]: run(s, args.logs) for s in batch}

    passed, failed, misses = 0, 0, 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {}
        for batch in batches:
            future = pool.submit(run_batch, batch)
            futures.update((s["name"], future) for s in batch)
        for name in (s["name"] for s in suites):
            suite, code, seconds, log = futures[name].result()[name]
            if suite["expect"] == "pass" and code == 0:
                passed += 1
                verdict = "PASS"
            elif suite["expect"] == "miss" and code != 0:
                misses += 1
                verdict = f"KNOWN MISS ({suite['reason']})"
            elif suite["expect"] == "miss":
                failed += 1
                verdict = "FAIL, listed as a known miss but passed: update tests/suites.txt"
            else:
                failed += 1
                verdict = f"FAIL, exit {code}"
            print(f"{suite['name']}: {verdict} in {seconds:.0f} s, log {os.path.relpath(log, ROOT)}", flush=True)
            if verdict.startswith("FAIL"):
                with open(log) as handle:
                    tail = handle.read().splitlines()[-15:]
                print("\n".join("    " + line for line in tail))

    print(f"known misses: {misses}, each listed in tests/suites.txt and the README")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
