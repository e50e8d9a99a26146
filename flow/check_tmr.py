#!/usr/bin/env python3
"""Check that every triplicated register and voted RAM survived synthesis as three separate copies."""
import argparse
import json
import re
import sys

COPY = re.compile(r"^tmr_copy\$(?P<path>.*)\.g_copy\[(?P<k>\d)\]\.u_copy$")
RAM_CELL = re.compile(r"^(?P<path>.*)\.g_copy\[(?P<k>\d)\]\.u_ram\.mem\.\d+\.\d+$")


def flip_flops(module):
    return sum(1 for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF")


def ram_copies(modules):
    """TRELLIS_DPR16X4 cells per RAM copy, by instance path below the top."""
    instantiated = {cell["type"] for module in modules.values() for cell in module["cells"].values()}
    counts = {}

    def walk(name, prefix):
        for cell_name, cell in modules[name]["cells"].items():
            match = RAM_CELL.match(cell_name)
            if cell["type"] == "TRELLIS_DPR16X4" and match:
                key = (prefix + match["path"], int(match["k"]))
                counts[key] = counts.get(key, 0) + 1
            elif cell["type"] in modules:
                walk(cell["type"], f"{prefix}{cell_name}.")

    for name in modules:
        if name not in instantiated:
            walk(name, "")
    return counts


def check_rams(modules, listing):
    """Every voted RAM of the listing must have three copies of ceil(width / 4) x ceil(depth / 16) cells."""
    expected = {}
    with open(listing) as handle:
        for line in handle:
            path, width, depth = line.split()
            expected[path] = -(-int(width) // 4) * -(-int(depth) // 16)
    counts = ram_copies(modules)

    errors = []
    for path, cells in sorted(expected.items()):
        found = [counts.get((path, k), 0) for k in range(3)]
        if found != [cells] * 3:
            errors.append(f"{path}: TRELLIS_DPR16X4 per copy {found}, expected {cells}")
    for path in sorted({path for path, _ in counts} - set(expected)):
        errors.append(f"{path}: copies in the netlist, not in the elaborated design")
    total = sum(counts.values())
    return errors, f"ram: {len(expected)} voted RAMs, {total} TRELLIS_DPR16X4 in copies"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, required=True,
                        help="number of triplicated registers in the elaborated design")
    parser.add_argument("--rams", help="voted RAMs of the elaborated design, from flow/list_ram_tmr.sh")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]

    groups = {}
    for name, module in modules.items():
        match = COPY.match(name)
        if match:
            groups.setdefault(match["path"], {})[int(match["k"])] = flip_flops(module)

    errors = []
    for path, copies in sorted(groups.items()):
        if sorted(copies) != [0, 1, 2]:
            errors.append(f"{path}: copies {sorted(copies)}")
        elif len(set(copies.values())) != 1 or copies[0] == 0:
            errors.append(f"{path}: flip-flops per copy {copies}")

    if len(groups) != args.expect:
        errors.append(f"{len(groups)} triplicated registers in the netlist, {args.expect} elaborated")

    flops = sum(sum(c.values()) for c in groups.values())
    summary = [f"tmr: {len(groups)} registers, {flops} flip-flops in copies"]
    if args.rams:
        ram_errors, ram_summary = check_rams(modules, args.rams)
        errors += ram_errors
        summary.append(ram_summary)
    for line in errors:
        print("FAIL", line)
    print(f"{', '.join(summary)}, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
