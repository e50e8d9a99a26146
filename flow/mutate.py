#!/usr/bin/env python3
"""Planted faults: draw rows into flow/mutants.tsv, then check that CI catches each one."""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "flow", "mutants.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "note"]

# OPERATORS
# Each rewrites the first match on the line and must change it.
RTL_OPERATORS = {
    "eq-to-ne": (r" == ", " != "),
    "ne-to-eq": (r" != ", " == "),
    "land-to-lor": (r" && ", " || "),
    "lor-to-land": (r" \|\| ", " && "),
    "and-to-or": (r" & ", " | "),
    "or-to-and": (r" \| ", " & "),
    "plus-to-minus": (r" \+ ", " - "),
    "minus-to-plus": (r" - ", " + "),
    "lt-to-ge": (r" < ", " >= "),
    "gt-to-le": (r" > ", " <= "),
    "one-to-zero": (r"1'b1", "1'b0"),
    "zero-to-one": (r"1'b0", "1'b1"),
    "invert-condition": (r"if \(", "if (!"),
}
CONSTRAINT_OPERATORS = {
    "frequency-halved": (r"FREQUENCY (PORT|NET) (\"[^\"]+\") (\d+)", lambda m: f"FREQUENCY {m[1]} {m[2]} {int(m[3]) // 2}"),
    "lvds-to-lvcmos": (r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    "lvcmos33-to-lvcmos25": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
}
FLOW_OPERATORS = {
    "flatten-copies": (r"--best-effort-hierarchy ", ""),
}

# WHERE FAULTS ARE DRAWN, AND WHAT MUST CATCH THEM
KINDS = {
    "rtl": {
        "files": lambda: sorted(
            os.path.relpath(os.path.join(d, f), ROOT)
            for unit in RTL_UNITS
            for d, _, names in os.walk(os.path.join(ROOT, "rtl", unit))
            for f in names if f.endswith(".sv")),
        "operators": RTL_OPERATORS,
    },
    "constraints": {
        "files": lambda: ["constraints/dtt.lpf"],
        "operators": CONSTRAINT_OPERATORS,
    },
    "flow": {
        "files": lambda: ["flow/synth.sh"],
        "operators": FLOW_OPERATORS,
    },
}

# Units whose faults are drawn, with the suite in tests/suites.txt that runs their testbench.
RTL_UNITS = {"hist": "unit-hist", "vote": "unit-vote", "ctrl": "unit-ctrl"}


def checks_for(path):
    """Commands that CI runs on a fault in this file, cheapest first."""
    if path.startswith("rtl/"):
        unit = path.split("/")[1]
        return ["make lint", f"python3 flow/run_suites.py --names {RTL_UNITS[unit]}"]
    if path.startswith("constraints/"):
        return ["make check-pins"]
    return ["make check-tmr-negative"]


def kind_of(path):
    if path.startswith("rtl/"):
        return "rtl"
    if path.startswith("constraints/"):
        return "constraints"
    return "flow"


def apply(text, operator):
    pattern, replacement = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS, **FLOW_OPERATORS}[operator]
    return re.sub(pattern, replacement, text, count=1)


def code_part(line):
    return line.split("//")[0]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    spec = KINDS[args.kind]
    files = spec["files"]()
    taken = {(r["file"], r["line"]) for r in rows}
    added = 0
    while added < args.count:
        path = generator.choice(files)
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        number = generator.randrange(len(lines))
        line = lines[number]
        if (path, str(number + 1)) in taken or not code_part(line).strip():
            continue
        candidates = [op for op in sorted(spec["operators"])
                      if apply(code_part(line), op) != code_part(line)]
        if not candidates:
            continue
        operator = generator.choice(candidates)
        rows.append({"id": str(len(rows) + 1), "file": path, "line": str(number + 1),
                     "operator": operator, "original": line.strip(), "note": ""})
        taken.add((path, str(number + 1)))
        added += 1
        print(f"drawn {rows[-1]['id']}: {path}:{number + 1} {operator}: {line.strip()}")
    write_table(rows)


def copy_tree(destination):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           capture_output=True, text=True, check=True).stdout.split("\n")
    for path in filter(None, files):
        source = os.path.join(ROOT, path)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)


def relocate(args):
    """Follow rows whose line moved, and retire rows whose line is gone."""
    rows = read_table()
    ambiguous = 0
    for row in rows:
        if row["note"].startswith(("equivalent", "retired")):
            continue
        with open(os.path.join(ROOT, row["file"])) as handle:
            lines = [line.strip() for line in handle.read().split("\n")]
        number = int(row["line"]) - 1
        if number < len(lines) and lines[number] == row["original"]:
            continue
        matches = [i for i, line in enumerate(lines) if line == row["original"]]
        if len(matches) == 1:
            print(f"mutant {row['id']}: {row['file']} line {row['line']} moved to {matches[0] + 1}")
            row["line"] = str(matches[0] + 1)
        elif not matches:
            print(f"mutant {row['id']}: {row['file']}:{row['line']} is gone, retired")
            row["note"] = f"retired: line gone ({args.reason})"
        else:
            print(f"mutant {row['id']}: FAIL, '{row['original']}' occurs {len(matches)} times in {row['file']}")
            ambiguous += 1
    write_table(rows)
    return 1 if ambiguous else 0


def run(args):
    rows = read_table()
    active = [row for row in rows if not row["note"].startswith(("equivalent", "retired"))]
    kinds = {"rtl" if row["file"].startswith("rtl/") else "constraints or flow" for row in active}
    if len(active) < 3 or kinds != {"rtl", "constraints or flow"}:
        print(f"mutants: FAIL, {len(active)} active rows, kinds {sorted(kinds)}; at least three are needed, "
              "one of them in the constraints or the flow")
        return 1
    # Every check must pass on the unchanged tree, or a fault would count as caught for nothing.
    baseline = os.path.join(os.path.abspath(args.build), "baseline")
    shutil.rmtree(baseline, ignore_errors=True)
    copy_tree(baseline)
    for check in dict.fromkeys(c for row in rows for c in checks_for(row["file"])):
        result = subprocess.run(["bash", "-c", check], cwd=baseline, capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            print(f"mutants: FAIL, '{check}' fails on the unchanged tree")
            print("\n".join("    " + line for line in (result.stdout + result.stderr).splitlines()[-10:]))
            return 1
        print(f"mutants: baseline passes '{check}'")
    if not args.keep:
        shutil.rmtree(baseline, ignore_errors=True)

    survivors = 0
    skipped = 0
    for row in rows:
        if args.ids and row["id"] not in args.ids:
            continue
        if row["note"].startswith(("equivalent", "retired")):
            print(f"mutant {row['id']}: listed as {row['note']}")
            continue
        tree = os.path.join(os.path.abspath(args.build), f"mutant{row['id']}")
        shutil.rmtree(tree, ignore_errors=True)
        copy_tree(tree)
        path = os.path.join(tree, row["file"])
        with open(path) as handle:
            lines = handle.read().split("\n")
        number = int(row["line"]) - 1
        if number >= len(lines) or lines[number].strip() != row["original"]:
            print(f"mutant {row['id']}: FAIL, line {row['file']}:{row['line']} is no longer '{row['original']}'")
            skipped += 1
            continue
        original = lines[number]
        code = code_part(original)
        lines[number] = apply(code, row["operator"]) + original[len(code):]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))

        caught = None
        for check in checks_for(row["file"]):
            result = subprocess.run(["bash", "-c", check], cwd=tree, capture_output=True, text=True,
                                    env=dict(os.environ, TMPDIR="/tmp"))
            if result.returncode != 0:
                caught = check
                break
        if caught:
            print(f"mutant {row['id']}: caught by {caught} ({row['file']}:{row['line']} {row['operator']})")
        else:
            survivors += 1
            print(f"mutant {row['id']}: FAIL, survived every check ({row['file']}:{row['line']} {row['operator']})")
        if not args.keep:
            shutil.rmtree(tree, ignore_errors=True)
    print(f"mutants: {survivors} survived, {skipped} could not be applied")
    return 1 if survivors or skipped else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--kind", choices=sorted(KINDS), required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default="build/mutants")
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("ids", nargs="*")
    relocate_parser = sub.add_parser("relocate")
    relocate_parser.add_argument("--reason", required=True, help="written into the note of a retired row")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    if args.command == "relocate":
        return relocate(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
