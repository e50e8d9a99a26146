#!/usr/bin/env python3
"""Per-unit resources from a synth_units.py folder, as an RST table."""
import argparse
import collections
import glob
import json
import os
import re

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
PLAN = {"link_rx": 8800, "vote_gen": 6000, "hist_plane": 26000, "seg_sl": 12200,
        "correlator": 3000, "out_framer": 0, "ctrl_top": 5500, "spy_top": 2000}


def counts(path):
    """Cell counts of the whole unit: the hierarchy total when there is one, else the one module."""
    lines = open(path).read().split("\n")
    marks = [i for i, line in enumerate(lines) if "=== design hierarchy ===" in line]
    modules = [line for line in lines if re.match(r"=== .* ===$", line)]
    if marks:
        lines = lines[marks[-1]:]
    elif len(modules) > 1:
        raise SystemExit(f"{path}: {len(modules)} modules but no design hierarchy section")
    found = {}
    for line in lines:
        match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
        if match and match.group(2) in CELLS:
            found[match.group(2)] = found.get(match.group(2), 0) + int(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()

    with open(os.path.join(args.folder, "variants.json")) as handle:
        variants = json.load(handle)
    totals = collections.OrderedDict()
    for name, instances in sorted(variants.items()):
        unit = name.split("__")[0]
        entry = totals.setdefault(unit, collections.Counter(instances=0))
        for _ in instances:
            entry.update(counts(os.path.join(args.folder, name + ".stat")))
        entry["instances"] += len(instances)
    if not totals:
        raise SystemExit(f"no unit statistics in {args.folder}")

    print(".. list-table::\n   :header-rows: 1\n")
    header = ["Unit", "Instances", "LUT4-equivalent", "Plan, LUTs", "Flip-flops", "EBR", "Multipliers"]
    print("\n".join(("   * - " if i == 0 else "     - ") + h for i, h in enumerate(header)))
    grand = collections.Counter()
    for unit, c in totals.items():
        luts = c["LUT4"] + 2 * c["CCU2C"] + 2 * c["TRELLIS_DPR16X4"]
        row = [f"``{unit}``", c["instances"], luts, PLAN.get(unit, "-"), c["TRELLIS_FF"], c["DP16KD"], c["MULT18X18D"]]
        grand.update(luts=luts, plan=PLAN.get(unit, 0), ff=c["TRELLIS_FF"], ebr=c["DP16KD"], mult=c["MULT18X18D"])
        print("\n".join(("   * - " if i == 0 else "     - ") + str(v) for i, v in enumerate(row)))
    row = ["Total", "", grand["luts"], grand["plan"], grand["ff"], grand["ebr"], grand["mult"]]
    print("\n".join(("   * - " if i == 0 else "     - ") + str(v) for i, v in enumerate(row)))
    print(f"\nThe device has 83,640 LUTs, 83,640 flip-flops, 208 EBRs and 156 multipliers.")


if __name__ == "__main__":
    main()
