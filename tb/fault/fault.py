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
    cases, kinds, negatives, flags, resets = {}, [], [], {}, []
    count, wide, plain_all = 3, (1 << 30, 0), False
    ram = {"cases": {}, "kinds": [], "count": 0, "directed": [], "negatives": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "case" and len(words) == 4:
            cases[words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "kind" and len(words) == 3:
            kinds.append((words[1], re.compile(words[2])))
        elif words[0] == "ram_case" and len(words) == 4:
            ram["cases"][words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "ram_kind" and len(words) == 3:
            ram["kinds"].append((words[1], re.compile(words[2])))
        elif words[0] == "count_ram" and len(words) == 2:
            ram["count"] = int(words[1])
        elif words[0] == "directed" and len(words) == 9 and words[3:8:2] == ["bit", "case", "line"]:
            ram["directed"].append({"name": words[1], "ram": words[2], "bit": int(words[4]), "case": words[6],
                                    "line": int(words[8])})
        elif words[0] == "negative_ram" and len(words) == 8 and words[2:7:2] == ["bit", "case", "line"]:
            ram["negatives"].append({"ram": words[1], "bit": int(words[3]), "case": words[5], "line": int(words[7])})
        elif words[0] == "flag" and len(words) == 3:
            flags[int(words[1], 16)] = int(words[2], 16)
        elif words[0] == "reset_read" and len(words) == 4:
            resets.append((re.compile(words[1]), int(words[2], 16), int(words[3], 16)))
        elif words[0] == "count" and len(words) == 2:
            count = int(words[1])
        elif words[0] == "count_wide" and len(words) == 3:
            wide = (int(words[1]), int(words[2]))
        elif words[0] == "count_plain" and words[1:] == ["all"]:
            plain_all = True
        elif words[0] == "negative" and len(words) == 10:
            negatives.append({"pattern": re.compile(words[1]), "copies": int(words[3]), "bit": int(words[5]),
                              "case": words[7], "line": int(words[9])})
        else:
            sys.exit(f"{where}: cannot read '{line}'")
    return cases, kinds, negatives, (flags, resets), count, (wide, plain_all), ram


# A triplicated register's class is its module chain and instance name. A plain register's class is
# its hook's instance path below dtt_top without indices, because the domain of a reset synchroniser
# shows only in its instance name. A RAM's class is the path of its ram_lut in the same way.
def read_registers(path):
    registers, rams = [], []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not (words and (words[0] == "REG" and len(words) == 4 or words[0] == "PLAIN" and len(words) == 5
                           or words[0] == "RAM" and len(words) == 6)):
            sys.exit(f"{path}: unexpected line '{line}'")
        reg, width = words[1], int(words[2])
        modules = [module for module in words[4 if words[0] == "RAM" else 3].split("/") if module != "<null>"]
        if "dtt_top" not in modules:
            sys.exit(f"{path}: {reg} lies outside dtt_top")
        chain = modules[modules.index("dtt_top") + 1:]
        if words[0] == "RAM":
            below = words[5]
            if below == reg:
                sys.exit(f"{path}: cannot place the RAM {reg} below dtt_top")
            rams.append({"reg": reg, "width": width, "depth": int(words[3]), "below": below,
                         "class": re.sub(r"\[\d+\]", "", below)})
            continue
        if words[0] == "PLAIN":
            below = words[4]
            if not below.endswith(".u_upset") or below == reg:
                sys.exit(f"{path}: cannot place the hook {reg} below dtt_top")
            name = re.sub(r"\[\d+\]", "", below[:-len(".u_upset")])
            registers.append({"reg": reg, "width": width, "class": name, "plain": True,
                              "unit": chain[0] if chain else "dtt_top"})
            continue
        if chain and chain[-1] == "tmr_reg":
            chain = chain[:-1]
        name = reg.rsplit(".", 1)[-1]
        registers.append({"reg": reg, "width": width, "class": "/".join(chain) + "." + name, "plain": False,
                          "unit": chain[0] if chain else "dtt_top"})
    return registers, rams


# Write times of every RAM in the census run of a case, by hook path
def read_census(path):
    writes = collections.defaultdict(list)
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if words and words[0] == "WRITE" and len(words) == 4:
            writes[words[1]].append(int(words[3]))
    return writes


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


def line_ps(case, line):
    return START_PS + (case_idle(case) + line) * CROSSING_PS


def upset_ps(case, line, rng):
    return line_ps(case, line) + rng.randrange(CROSSING_PS)


# A RAM named in cases.txt is the ram_lut at that path below dtt_top, or else the first one below
# it, so that a RAM built from voted copies keeps its name.
def find_ram(rams, path):
    inside = sorted((ram for ram in rams if ram["below"] == path or ram["below"].startswith(path + ".")),
                    key=lambda ram: (ram["below"] != path, ram["below"]))
    return inside[0] if inside else None


# The flip lands on the next write of the instance, so a RAM upset is timed between a live write of
# the census and the write of that instance before it. A class that no case writes still gets its
# runs, which then fail because the hook never acts.
def ram_upsets(name, members, ram, census, rng, turn):
    case_names = sorted(ram["cases"])
    width = min(member["width"] for member in members)
    bits = rng.sample(range(width), min(ram["count"], width))
    order = rng.sample(members, len(members))
    rows = []
    for index in range(ram["count"]):
        choice = None
        for step in range(len(case_names)):
            case = case_names[(turn + index + step) % len(case_names)]
            first, last = ram["cases"][case]
            low, high = line_ps(case, first), line_ps(case, last + 1)
            writes = {member["reg"]: [n for n, when in enumerate(census[case].get(member["reg"], []))
                                      if low < when < high] for member in members}
            written = [member for member in order[index:] + order[:index] if writes[member["reg"]]]
            if written:
                member = written[0]
                times = census[case][member["reg"]]
                chosen = rng.choice(writes[member["reg"]])
                before = max(times[chosen - 1], low) if chosen > 0 else low
                choice = (member, case, rng.randint(before + 1, times[chosen] - 1))
                break
        if choice is None:
            case = case_names[(turn + index) % len(case_names)]
            choice = (order[index % len(order)], case, line_ps(case, ram["cases"][case][0]))
        member, case, when = choice
        rows.append(("ram", kind_of(ram["kinds"], name), name, member["reg"], 1, bits[index % len(bits)], when,
                     case))
    return rows


# PLAN
def plan(args):
    cases, kinds, negatives, _, count, (wide, plain_all), ram = read_cases(args.cases)
    registers, rams = read_registers(args.registers)
    census = {}
    for item in args.census:
        case, file = item.split("=", 1)
        census[case] = read_census(file)
    missing = sorted(set(ram["cases"]) - set(census))
    if missing:
        sys.exit(f"no census of {', '.join(missing)}")
    rng = random.Random(args.seed)
    classes = collections.defaultdict(list)
    for register in registers:
        classes[register["class"]].append(register)

    rows = []
    case_names = sorted(cases)
    turn = rng.randrange(len(case_names))
    for name in sorted(classes):
        members = classes[name]
        width = min(member["width"] for member in members)
        runs = count + (wide[1] if members[0]["width"] > wide[0] else 0)
        if members[0]["plain"] and plain_all:
            runs = width
        order = rng.sample(members, len(members))
        bits = rng.sample(range(width), min(runs, width))
        for index in range(runs):
            register = order[index % len(order)]
            case = case_names[turn % len(case_names)]
            turn += 1
            first, last = cases[case]
            line = rng.randint(first, last)
            copies = 1 if register["plain"] else 1 << (index % 3)
            rows.append(("upset", kind_of(kinds, name), name, register["reg"], copies,
                         bits[index % len(bits)], upset_ps(case, line, rng), case))

    for negative in negatives:
        chosen = [r for r in registers if negative["pattern"].search(r["class"])]
        if len(chosen) != 1:
            sys.exit(f"negative pattern {negative['pattern'].pattern} matches {len(chosen)} registers, not one")
        register = chosen[0]
        rows.append(("negative", kind_of(kinds, register["class"]), register["class"], register["reg"],
                     negative["copies"], negative["bit"], upset_ps(negative["case"], negative["line"], rng),
                     negative["case"]))

    # RAM UPSETS, drawn after the registers so that the register plan keeps its draws
    ram_classes = collections.defaultdict(list)
    for entry in rams:
        ram_classes[entry["class"]].append(entry)
    for turn, name in enumerate(sorted(ram_classes)):
        rows += ram_upsets(name, ram_classes[name], ram, census, rng, turn)

    # A directed RAM that is missing keeps its row, so that its run fails.
    for directed in ram["directed"]:
        found = find_ram(rams, directed["ram"])
        rows.append(("directed", kind_of(ram["kinds"], found["class"]) if found else "missing", directed["name"],
                     found["reg"] if found else directed["ram"], 1, directed["bit"],
                     line_ps(directed["case"], directed["line"]), directed["case"]))
    for negative in ram["negatives"]:
        found = find_ram(rams, negative["ram"])
        if not found:
            sys.exit(f"negative RAM {negative['ram']} is not in the list")
        rows.append(("negative_ram", kind_of(ram["kinds"], found["class"]), found["class"], found["reg"], 1,
                     negative["bit"], line_ps(negative["case"], negative["line"]), negative["case"]))

    with open(args.out, "w") as out:
        for number, row in enumerate(rows):
            out.write(f"{number:03d} " + " ".join(str(field) for field in row) + "\n")
    plain = sum(1 for register in registers if register["plain"])
    print(f"{len(registers)} registers ({plain} plain) in {len(classes)} classes, {len(rams)} RAMs in "
          f"{len(ram_classes)} classes, {len(rows)} runs planned")


# SUMMARY
READ = re.compile(r"^READ (\S+): address (\w+) returned (\w+), expected (\w+) under mask (\w+)$")


# The note of a passing run is "flagged" when only disagreement flags differ, and "reset" when
# bits differ that a reset of the upset register's own domain clears (reset_read lines).
def judge(log, rc, flags, reset_bits):
    if not log.exists():
        return "FAIL", "no log", ""
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL|ERROR) ", line)]
    if not verdicts:
        return "FAIL", f"no verdict line, exit status {rc}", ""
    verdict, text = verdicts[-1].split()[0], verdicts[-1].split(": ", 1)[-1]
    if not any(line.startswith("UPSET ") and " apart at " in line for line in lines):
        return "FAIL", text + " (no upset summary)", ""
    if verdict == "PASS":
        return ("PASS" if rc == "0" else "FAIL"), text, ""

    # Reads that differ only in a disagreement flag show the board reporting the upset.
    if not re.match(r"\d+ register reads differ ", text):
        return verdict, text, ""
    note = "flagged"
    for line in lines:
        found = READ.match(line)
        if not found and line.startswith("READ "):
            return "FAIL", "unparsed line: " + line, ""
        if found:
            address, returned, expected, mask = (int(value, 16) for value in found.groups()[1:])
            differ = (returned ^ expected) & mask & ~flags.get(address, 0)
            if differ & ~reset_bits.get(address, 0):
                return "FAIL", line, ""
            if differ:
                note = "reset"
    return "PASS", text, note


def summary(args):
    _, _, _, (flags, resets), _, _, _ = read_cases(args.cases)
    rows = [line.split() for line in Path(args.plan).read_text().splitlines() if line.strip()]
    if args.roles:
        rows = [row for row in rows if row[1] in args.roles.split()]
    logs = Path(args.logs)
    per_class = collections.OrderedDict()
    failures, negatives, directed = [], [], []
    for number, role, kind, name, reg, copies, bit, when, case in rows:
        rc_file = logs / f"{number}.rc"
        rc = rc_file.read_text().strip() if rc_file.exists() else "missing"
        reset_bits = {}
        for pattern, address, mask in resets:
            if pattern.search(name):
                reset_bits[address] = reset_bits.get(address, 0) | mask
        verdict, text, note = judge(logs / f"{number}.log", rc, flags, reset_bits)
        if role == "negative":
            # The vote cannot mask this upset, so the copies must part and a frame must break.
            good = verdict == "FAIL" and re.match(r"crossing \w+: ", text) is not None
            negatives.append((number, name, copies, bit, case, verdict, text, good))
            continue
        if role == "negative_ram":
            # Nothing writes this RAM after the upset time, so the hook never acts and the run must fail.
            good = verdict == "FAIL" and "never reached its RAM" in text
            negatives.append((number, name, copies, bit, case, verdict, text, good))
            continue
        if role == "directed":
            if kind == "missing":
                verdict, text = "FAIL", f"no ram_lut at or below {reg}"
            directed.append((number, name, reg, bit, when, case, verdict, text))
            continue
        entry = per_class.setdefault((role, kind, name), [0, 0, 0, 0])
        entry[0] += 1
        entry[1] += verdict == "PASS"
        entry[2] += note == "flagged"
        entry[3] += note == "reset"
        if verdict != "PASS":
            failures.append((number, name, reg, copies, bit, when, case, text))

    print(f"{'kind':<18} {'class':<56} runs passed flagged reset")
    per_kind = collections.Counter()
    for (role, kind, name), (runs, passed, flagged, reset) in sorted(per_class.items()):
        print(f"{kind:<18} {name:<56} {runs:>4} {passed:>6} {flagged:>7} {reset:>5}")
        per_kind[kind] += runs
    print()
    for kind, runs in sorted(per_kind.items()):
        print(f"{kind:<18} {runs} upsets")
    print()
    for number, name, reg, copies, bit, when, case, text in failures:
        print(f"FAIL {number} {name} {reg} copies {copies} bit {bit} at {when} ps in {case}: {text}")
    for number, name, reg, bit, when, case, verdict, text in directed:
        print(f"{verdict} directed {number} {name} {reg} bit {bit} at {when} ps in {case}: {text}")
    for number, name, copies, bit, case, verdict, text, good in negatives:
        print(f"{'PASS' if good else 'FAIL'} negative {number} {name} copies {copies} bit {bit} in {case}: "
              f"case gave {verdict}: {text}")

    def totals(role):
        entries = [entry for (kind_role, *_), entry in per_class.items() if kind_role == role]
        return [sum(entry[n] for entry in entries) for n in range(4)]

    total, passed, flagged, reset = totals("upset")
    ram_total, ram_passed, _, _ = totals("ram")
    directed_passed = sum(1 for *_, verdict, _ in directed if verdict == "PASS")
    held = sum(1 for *_, good in negatives if good)
    print(f"{passed} of {total} register upsets passed ({flagged} flagged in a register, {reset} as a reset of their "
          f"domain), {ram_passed} of {ram_total} RAM upsets and {directed_passed} of {len(directed)} directed RAM "
          f"upsets passed, {held} of {len(negatives)} negative checks held")
    # A full run must hold both negative checks, and a run of some roles only what it ran.
    roles = {row[1] for row in rows}
    needed = roles if args.roles else {"upset", "ram", "directed", "negative", "negative_ram"}
    good = (rows and needed <= roles and passed == total and ram_passed == ram_total
            and directed_passed == len(directed) and held == len(negatives))
    return 0 if good else 1


# Each RAM case with the first instant of its census, the start of its first upset line
def census_starts(args):
    _, _, _, _, _, _, ram = read_cases(args.cases)
    for case, (first, _) in sorted(ram["cases"].items()):
        print(case, line_ps(case, first))
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    zero = sub.add_parser("census")
    zero.add_argument("--cases", required=True)
    one = sub.add_parser("plan")
    one.add_argument("--cases", required=True)
    one.add_argument("--registers", required=True)
    one.add_argument("--seed", type=int, default=1)
    one.add_argument("--out", required=True)
    one.add_argument("--census", action="append", default=[], metavar="CASE=FILE")
    two = sub.add_parser("summary")
    two.add_argument("--cases", required=True)
    two.add_argument("--plan", required=True)
    two.add_argument("--logs", required=True)
    two.add_argument("--roles", help="only these kinds of row were run")
    args = parser.parse_args()
    if args.command == "census":
        return census_starts(args)
    if args.command == "plan":
        plan(args)
        return 0
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())
