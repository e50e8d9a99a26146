#!/usr/bin/env python3
import argparse
import collections
import random
import re
import sys
from pathlib import Path

CROSSING_PS = 25000
START_PS = 100000
DEFAULT_IDLE = 24000


# CASE LIST
def read_cases(path):
    cases, kinds, negatives, flags = {}, [], [], {}
    count, wide = 3, (1 << 30, 0)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "case" and len(words) == 4:
            cases[words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "kind" and len(words) == 3:
            kinds.append((words[1], re.compile(words[2])))
        elif words[0] == "flag" and len(words) == 3:
            flags[int(words[1], 16)] = int(words[2], 16)
        elif words[0] == "count" and len(words) == 2:
            count = int(words[1])
        elif words[0] == "count_wide" and len(words) == 3:
            wide = (int(words[1]), int(words[2]))
        elif words[0] == "negative" and len(words) == 10:
            negatives.append({"pattern": re.compile(words[1]), "copies": int(words[3]), "bit": int(words[5]),
                              "case": words[7], "line": int(words[9])})
        else:
            sys.exit(f"{where}: cannot read '{line}'")
    return cases, kinds, negatives, flags, count, wide


def read_registers(path):
    registers = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "REG" or len(words) != 4:
            sys.exit(f"{path}: unexpected line '{line}'")
        reg, width = words[1], int(words[2])
        modules = [module for module in words[3].split("/") if module != "<null>"]
        if "dtt_top" not in modules:
            sys.exit(f"{path}: {reg} lies outside dtt_top")
        chain = modules[modules.index("dtt_top") + 1:]
        if chain and chain[-1] == "tmr_reg":
            chain = chain[:-1]
        name = reg.rsplit(".", 1)[-1]
        registers.append({"reg": reg, "width": width, "class": "/".join(chain) + "." + name,
                          "unit": chain[0] if chain else "dtt_top"})
    return registers


def kind_of(kinds, name):
    for kind, pattern in kinds:
        if pattern.search(name):
            return kind
    return "other"


def case_idle(case):
    setup = Path("tests/cases") / case / "setup.txt"
    for line in setup.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "idle":
            return int(words[1])
    return DEFAULT_IDLE


def upset_ps(case, line, rng):
    return START_PS + (case_idle(case) + line) * CROSSING_PS + rng.randrange(CROSSING_PS)


# PLAN
def plan(args):
    cases, kinds, negatives, _, count, wide = read_cases(args.cases)
    registers = read_registers(args.registers)
    rng = random.Random(args.seed)
    classes = collections.defaultdict(list)
    for register in registers:
        classes[register["class"]].append(register)

    rows = []
    case_names = sorted(cases)
    turn = rng.randrange(len(case_names))
    for name in sorted(classes):
        members = classes[name]
        runs = count + (wide[1] if members[0]["width"] > wide[0] else 0)
        order = rng.sample(members, len(members))
        width = min(member["width"] for member in members)
        bits = rng.sample(range(width), min(runs, width))
        for index in range(runs):
            register = order[index % len(order)]
            case = case_names[turn % len(case_names)]
            turn += 1
            first, last = cases[case]
            line = rng.randint(first, last)
            rows.append(("upset", kind_of(kinds, name), name, register["reg"], 1 << (index % 3),
                         bits[index % len(bits)], upset_ps(case, line, rng), case))

    for negative in negatives:
        chosen = [r for r in registers if negative["pattern"].search(r["class"])]
        if len(chosen) != 1:
            sys.exit(f"negative pattern {negative['pattern'].pattern} matches {len(chosen)} registers, not one")
        register = chosen[0]
        rows.append(("negative", kind_of(kinds, register["class"]), register["class"], register["reg"],
                     negative["copies"], negative["bit"], upset_ps(negative["case"], negative["line"], rng),
                     negative["case"]))

    with open(args.out, "w") as out:
        for number, row in enumerate(rows):
            out.write(f"{number:03d} " + " ".join(str(field) for field in row) + "\n")
    print(f"{len(registers)} registers in {len(classes)} classes, {len(rows)} runs planned")


# SUMMARY
READ = re.compile(r"^READ (\S+): address (\w+) returned (\w+), expected (\w+) under mask (\w+)$")


def judge(log, rc, flags):
    if not log.exists():
        return "FAIL", "no log", False
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL|ERROR) ", line)]
    if not verdicts:
        return "FAIL", f"no verdict line, exit status {rc}", False
    verdict, text = verdicts[-1].split()[0], verdicts[-1].split(": ", 1)[-1]
    if not any(line.startswith("UPSET ") and " apart at " in line for line in lines):
        return "FAIL", text + " (no upset summary)", False
    if verdict == "PASS":
        return ("PASS" if rc == "0" else "FAIL"), text, False

    # Reads that differ only in a disagreement flag show the board reporting the upset.
    if not re.match(r"\d+ register reads differ ", text):
        return verdict, text, False
    for line in lines:
        found = READ.match(line)
        if not found and line.startswith("READ "):
            return "FAIL", "unparsed line: " + line, False
        if found:
            address, returned, expected, mask = (int(value, 16) for value in found.groups()[1:])
            if (returned ^ expected) & mask & ~flags.get(address, 0):
                return "FAIL", line, False
    return "PASS", text, True


def summary(args):
    _, _, _, flags, _, _ = read_cases(args.cases)
    rows = [line.split() for line in Path(args.plan).read_text().splitlines() if line.strip()]
    logs = Path(args.logs)
    per_class = collections.OrderedDict()
    failures, negatives = [], []
    for number, role, kind, name, reg, copies, bit, when, case in rows:
        rc_file = logs / f"{number}.rc"
        rc = rc_file.read_text().strip() if rc_file.exists() else "missing"
        verdict, text, flagged = judge(logs / f"{number}.log", rc, flags)
        if role == "negative":
            # The vote cannot mask this upset, so the copies must part and a frame must break.
            good = verdict == "FAIL" and re.match(r"crossing \w+: ", text) is not None
            negatives.append((number, name, copies, bit, case, verdict, text, good))
            continue
        entry = per_class.setdefault((kind, name), [0, 0, 0])
        entry[0] += 1
        entry[1] += verdict == "PASS"
        entry[2] += flagged
        if verdict != "PASS":
            failures.append((number, name, reg, copies, bit, when, case, text))

    print(f"{'kind':<17} {'class':<56} runs passed flagged")
    per_kind = collections.Counter()
    for (kind, name), (runs, passed, flagged) in sorted(per_class.items()):
        print(f"{kind:<17} {name:<56} {runs:>4} {passed:>6} {flagged:>7}")
        per_kind[kind] += runs
    print()
    for kind, runs in sorted(per_kind.items()):
        print(f"{kind:<17} {runs} upsets")
    print()
    for number, name, reg, copies, bit, when, case, text in failures:
        print(f"FAIL {number} {name} {reg} copies {copies} bit {bit} at {when} ps in {case}: {text}")
    for number, name, copies, bit, case, verdict, text, good in negatives:
        print(f"{'PASS' if good else 'FAIL'} negative {number} {name} copies {copies} bit {bit} in {case}: "
              f"case gave {verdict}: {text}")
    total = sum(entry[0] for entry in per_class.values())
    passed = sum(entry[1] for entry in per_class.values())
    flagged = sum(entry[2] for entry in per_class.values())
    held = sum(1 for *_, good in negatives if good)
    print(f"{passed} of {total} upsets passed ({flagged} flagged in a register), "
          f"{held} of {len(negatives)} negative checks held")
    return 0 if passed == total and total > 0 and negatives and held == len(negatives) else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("plan")
    one.add_argument("--cases", required=True)
    one.add_argument("--registers", required=True)
    one.add_argument("--seed", type=int, default=1)
    one.add_argument("--out", required=True)
    two = sub.add_parser("summary")
    two.add_argument("--cases", required=True)
    two.add_argument("--plan", required=True)
    two.add_argument("--logs", required=True)
    args = parser.parse_args()
    if args.command == "plan":
        plan(args)
        return 0
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())
