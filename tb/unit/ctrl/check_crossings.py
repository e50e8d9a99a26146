#!/usr/bin/env python3
"""Check that every signal entering another clock domain leaves a flip-flop."""
import argparse
import itertools
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

# Registers that take data held still by a handshake. They are loaded only while the data is
# settled, so logic in front of them is allowed. Each pattern must match at least one register.
HELD_DATA = [
    (r"u_proc\.u_shadow\.g_copy\[\d\]\.u_copy\.(tmr_q|q)",
     "configuration shadow, loaded from the held snapshot"),
    (r"u_proc\.op(_addr|_data)?", "bridge request fields, held from before the request"),
    (r"u_proc\.tbl_wdata", "table data, held with the bridge request"),
    (r"u_regs\.rd_data", "bridge read data, held until the request falls"),
    (r"u_regs\.tbl_data", "table read data, held until the request falls"),
]

COPY = re.compile(r"^(?P<register>.*\.g_copy)\[(?P<k>\d)\](?P<rest>\.u_copy\.(tmr_q|q))$")

GATES = {
    "$_BUF_": lambda v: v["A"],
    "$_NOT_": lambda v: 1 - v["A"],
    "$_AND_": lambda v: v["A"] & v["B"],
    "$_OR_": lambda v: v["A"] | v["B"],
    "$_XOR_": lambda v: v["A"] ^ v["B"],
    "$_XNOR_": lambda v: 1 - (v["A"] ^ v["B"]),
    "$_NAND_": lambda v: 1 - (v["A"] & v["B"]),
    "$_NOR_": lambda v: 1 - (v["A"] | v["B"]),
    "$_ANDNOT_": lambda v: v["A"] & (1 - v["B"]),
    "$_ORNOT_": lambda v: v["A"] | (1 - v["B"]),
    "$_MUX_": lambda v: v["B"] if v["S"] else v["A"],
}

# Flip-flop types after techmap: clock port, polarity ignored, and the inputs that are judged.
FLOPS = {
    "$_DFF_P_": ("C", ["D"]),
    "$_DFF_N_": ("C", ["D"]),
    "$_ALDFF_PP_": ("C", ["D", "L", "AD"]),
    "$_ALDFF_NP_": ("C", ["D", "L", "AD"]),
    "$_ALDFF_PN_": ("C", ["D", "L", "AD"]),
    "$_ALDFF_NN_": ("C", ["D", "L", "AD"]),
    "$_DFF_PP0_": ("C", ["D", "R"]),
    "$_DFF_PP1_": ("C", ["D", "R"]),
    "$_DFF_PN0_": ("C", ["D", "R"]),
    "$_DFF_PN1_": ("C", ["D", "R"]),
    "$_DFF_NP0_": ("C", ["D", "R"]),
    "$_DFF_NP1_": ("C", ["D", "R"]),
}


def elaborate(top, sources, netlist, hierarchy):
    files = subprocess.run([os.path.join(ROOT, "flow", "rtl_files.sh")], check=True, capture_output=True,
                           text=True).stdout.split()
    datdir = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True, text=True).stdout.strip()
    script = (f"read_slang --best-effort-hierarchy -v {datdir}/ecp5/cells_bb.v {' '.join(files + sources)} "
              f"--top {top}; hierarchy -top {top}; proc; write_json {hierarchy}; "
              f"setattr -mod -unset keep_hierarchy *; setattr -unset keep_hierarchy */*; flatten -noscopeinfo; "
              f"memory -nomap; opt_clean; techmap; opt_clean; write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=ROOT, env=dict(os.environ, TMPDIR="/tmp"))


def scope_files(modules, top):
    """Source file of the module behind every instance path of the elaborated hierarchy."""
    files = {}

    def walk(module_name, path):
        module = modules[module_name]
        files[path] = module["attributes"].get("src", "").split(":")[0]
        for cell_name, cell in module["cells"].items():
            if cell["type"] in modules:
                walk(cell["type"], f"{path}.{cell_name}" if path else cell_name)

    walk(top, "")
    return files


def bit_names(module, files):
    """Every visible name of each bit, with the source file of the scope that declares it."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        width = len(net["bits"])
        for i, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if width == 1 else f"{name}[{i + net.get('offset', 0)}]"
                names.setdefault(bit, []).append((label, files.get(scope, "")))
    return names


def pick_name(candidates, source_files=()):
    """The name in the flip-flop's own source file, deepest in the hierarchy, else the shortest."""
    if not candidates:
        return ""
    own = [c for c in candidates if c[1] in source_files] or candidates
    def rank(candidate):
        name = candidate[0]
        return -name.count("."), not re.sub(r"\[\d+\]$", "", name).endswith("tmr_q"), len(name)

    return min(own, key=rank)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist")
    parser.add_argument("--source", action="append", default=[], help="further source files")
    parser.add_argument("--no-held", action="store_true", help="allow no held-data registers")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(os.path.abspath(args.out), f"{args.top}_crossings.json")
    hierarchy = os.path.join(os.path.abspath(args.out), f"{args.top}_hierarchy.json")
    elaborate(args.top, args.source, netlist, hierarchy)
    with open(netlist) as handle:
        module = json.load(handle)["modules"][args.top]
    with open(hierarchy) as handle:
        files = scope_files(json.load(handle)["modules"], args.top)

    all_names = bit_names(module, files)

    # DRIVERS AND CLOCKED ELEMENTS
    driver = {}
    flops = []       # (cell name, clock bit, {port: bits})
    tables = set()   # read-only memories without a clock, taken as logic
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        conns = cell["connections"]
        for port, bits in conns.items():
            if cell["port_directions"].get(port) == "output":
                for i, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port, i)
        if kind in FLOPS:
            clock_port, inputs = FLOPS[kind]
            outputs = [b for p, bits in conns.items() if cell["port_directions"][p] == "output" for b in bits]
            flops.append((cell_name, conns[clock_port][0], {p: conns[p] for p in inputs}, outputs))
        elif kind == "$mem_v2" and int(str(cell["parameters"].get("WR_PORTS", "1")), 2) == 0 \
                and not any(isinstance(b, int) for b in conns["RD_CLK"]):
            tables.add(cell_name)
        elif kind == "$mem_v2":
            # Each side of a memory is judged in its own clock, and the read data leaves in the read
            # clock. An asynchronous read is taken as leaving the write clock, with its address unjudged.
            sides = {side: sorted({b for b in conns[f"{side}_CLK"] if isinstance(b, int)}) for side in ("RD", "WR")}
            if len(sides["RD"]) > 1 or len(sides["WR"]) != 1:
                print(f"FAIL {cell_name}: memory with clocks {sides} is not supported")
                return 1
            for side, clocks in sides.items():
                inputs = {p: bits for p, bits in conns.items() if cell["port_directions"][p] == "input"
                          and p.startswith(side) and p != f"{side}_CLK"}
                if clocks:
                    read_data = side == "RD" or not sides["RD"]
                    flops.append((cell_name, clocks[0], inputs, conns["RD_DATA"] if read_data else []))
        elif kind not in GATES and not kind.startswith("$"):
            pass    # device primitive, its outputs are sources without a domain
        elif kind not in GATES:
            print(f"FAIL {cell_name}: cell type {kind} is not handled")
            return 1

    clock_of = {}    # output bit of a clocked element -> its clock bit
    source_file = {}
    for cell_name, clock, _, outputs in flops:
        source = module["cells"][cell_name]["attributes"].get("src", "")
        for bit in outputs:
            if isinstance(bit, int):
                clock_of[bit] = clock
                source_file[bit] = {part.split(":")[0] for part in source.split("|")}
    names = {bit: pick_name(candidates, source_file.get(bit, set())) for bit, candidates in all_names.items()}

    clock_name = {}
    for _, clock, _, _ in flops:
        clock_name[clock] = min((c[0] for c in all_names.get(clock, [])), key=len, default=f"bit {clock}")

    def cone(bit):
        """Clocked outputs reached through gates, the number of gates, and whether an input was met."""
        sources, gates, stack, seen, open_end = set(), 0, [bit], set(), False
        while stack:
            b = stack.pop()
            if not isinstance(b, int) or b in seen:
                continue
            seen.add(b)
            if b in clock_of:
                sources.add(b)
                continue
            if b not in driver:
                open_end = True     # module input
                continue
            cell_name = driver[b][0]
            cell = module["cells"][cell_name]
            if cell["type"] not in GATES and cell_name not in tables:
                open_end = True     # device primitive
                continue
            if cell_name in tables:
                open_end = True     # no vote passes a table
            gates += 1
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack.extend(bits)
        return sources, gates, open_end

    def evaluate(bit, values):
        if not isinstance(bit, int):
            return int(bit == "1")
        if bit in values:
            return values[bit]
        cell = module["cells"][driver[bit][0]]
        inputs = {p: evaluate(bits[0], values) for p, bits in cell["connections"].items()
                  if cell["port_directions"][p] == "input"}
        return GATES[cell["type"]](inputs)

    def is_vote(bit, sources, open_end):
        """A 2-of-3 vote of the three copies of one triplicated register bit."""
        if len(sources) != 3 or open_end:
            return False
        keys = set()
        for source in sources:
            match = COPY.match(re.sub(r"\[\d+\]$", "", names.get(source, "")))
            index = re.search(r"(\[\d+\])$", names.get(source, ""))
            if not match:
                return False
            keys.add((match["register"], match["rest"], index[1] if index else ""))
        if len(keys) != 1:
            return False
        ordered = sorted(sources)
        for combo in itertools.product((0, 1), repeat=3):
            if evaluate(bit, dict(zip(ordered, combo))) != int(sum(combo) >= 2):
                return False
        return True

    # CROSSINGS
    held_used = {pattern: 0 for pattern, _ in HELD_DATA}
    counts = {"direct": 0, "vote": 0, "held": 0}
    failures = []
    for cell_name, clock, inputs, outputs in flops:
        q_bits = [b for b in outputs if isinstance(b, int)]
        target = names.get(q_bits[0], cell_name) if q_bits else cell_name
        for port, bits in inputs.items():
            for bit in bits:
                sources, gates, open_end = cone(bit)
                foreign = {s for s in sources if clock_of[s] != clock}
                if not foreign:
                    continue
                if gates == 0:
                    counts["direct"] += 1
                    continue
                if is_vote(bit, sources, open_end):
                    counts["vote"] += 1
                    continue
                held = [p for p, _ in HELD_DATA if re.fullmatch(p, re.sub(r"\[\d+\]$", "", target))]
                if held and port in ("D", "WR_DATA"):
                    held_used[held[0]] += 1
                    counts["held"] += 1
                    continue
                origin = sorted({clock_name.get(clock_of[s], "?") for s in foreign})
                examples = sorted(names.get(s, f"bit {s}") for s in foreign)[:4]
                failures.append(f"{target} ({clock_name[clock]}) port {port}: {gates} gates after "
                                f"{', '.join(examples)} ({', '.join(origin)})")

    if not args.no_held:
        for pattern, reason in HELD_DATA:
            if held_used[pattern] == 0:
                failures.append(f"held-data pattern {pattern} ({reason}) matches no crossing")

    for line in sorted(set(failures)):
        print("FAIL", line)
    print(f"crossings of {args.top}: {counts['direct']} inputs straight from a flip-flop, {counts['vote']} from a vote "
          f"of three copies, {counts['held']} held data, {len(set(failures))} errors")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
