#!/usr/bin/env python3
"""Kasos-TPG cell counts"""

import argparse
import gzip
import re
import sys
from collections import Counter, OrderedDict
from pathlib import Path

# units of the plan, with the module instances that make them up and their planned cells
UNITS = OrderedDict([
    ("Hit input", (["u_hit_input"], 1500)),
    ("Vote sequencer and drift unit", (["u_vote_sequencer", "u_drift"], 2500)),
    ("Geometry", (["u_geometry"], 2500)),
    ("Vote bank (8)", (["g_bank"], 8 * 1300)),
    ("Frame buffer", (["u_frame_buffer"], 5000)),
    ("Selector", (["u_selector"], 800)),
    ("Fit engine (2)", (["g_fit"], 2 * 7500)),
    ("Frame schedule and stub output", (["u_frame_schedule", "u_stub_output"], 400)),
    ("Register port", (["u_reg_port", "u_regfile"], 1800)),
    ("Clocking and test", ([], 500)),
    ("Broadcast bus registers", (["u_bus_entry", "u_bus_mid"], 0)),
])

PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode|diode)")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    """Return {cell: (area, input pin count)} of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        depth = 0
        pin_dir = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = [0.0, 0]
                depth = 0
            if cell is None:
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cells[cell][0] == 0.0:
                cells[cell][0] = float(match.group(1))
            if re.match(r"\s*pin\s*\(", line):
                pin_dir = "pin"
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin_dir == "pin":
                if match.group(1) == "input":
                    cells[cell][1] += 1
                pin_dir = None
    return {name: tuple(value) for name, value in cells.items()}


def banned_cells(library):
    """The kit update's banned cells: AOI and OAI of four or more inputs at drive 1 (and 0), dlygate4sd, clkbuf_1."""
    banned = []
    for name, (_, inputs) in sorted(library.items()):
        match = re.match(r"sky130_fd_sc_hd__(\w+)_(\d+)$", name)
        if not match:
            continue
        base, drive = match.group(1), int(match.group(2))
        complex_gate = re.fullmatch(r"a\w*oi|o\w*ai", base) is not None
        if complex_gate and inputs >= 4 and drive <= 1:
            banned.append(name)
        elif base.startswith("dlygate4sd"):
            banned.append(name)
        elif base == "clkbuf" and drive == 1:
            banned.append(name)
    return banned


def read_verilog_instances(path):
    """Return [(instance, cell)] of a flat structural netlist."""
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open_text(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def read_def_instances(path):
    """Return [(instance, cell)] of the COMPONENTS section of a DEF."""
    instances = []
    inside = False
    for line in open_text(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                instances.append((match.group(1).replace("\\", ""), match.group(2)))
    return instances


def unit_of(instance):
    """The plan's unit of an instance, by the deepest level of its name that names one."""
    levels = re.split(r"[./]", re.sub(r"\[\d+\]", "", instance))[:-1]
    for level in reversed(levels):
        if level.endswith(("_sync", "_gate")):
            return "Clocking and test"
        for unit, (names, _) in UNITS.items():
            if level in names:
                return unit
    return "Top level"


def count(instances, library):
    """Count logic cells by unit, with their area, leaving out physical cells and macros."""
    counts = Counter()
    areas = Counter()
    macros = []
    for instance, cell in instances:
        if PHYSICAL.search(cell):
            continue
        if cell not in library:
            sys.exit(f"cells: {cell} of {instance} is in no Liberty file")
        if not cell.startswith("sky130_fd_sc_hd__"):
            macros.append((instance, cell))
            continue
        unit = unit_of(instance)
        counts[unit] += 1
        areas[unit] += library[cell][0]
    return counts, areas, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--limit-pct", type=float, default=6.0)
    parser.add_argument("--banned-list", help="write the banned cells to this file and stop")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    banned = banned_cells(library)
    if args.banned_list:
        Path(args.banned_list).write_text("\n".join(banned) + "\n")
        print(f"cells: {len(banned)} cells banned by the kit update -> {args.banned_list}")
        return
    print(f"banned by the kit update ({len(banned)} cells): {' '.join(n.replace('sky130_fd_sc_hd__', '') for n in banned)}")

    if args.netlist:
        instances = read_verilog_instances(args.netlist)
        source = args.netlist
    else:
        instances = read_def_instances(args.def_file)
        source = args.def_file
    counts, areas, macros = count(instances, library)
    total = sum(counts.values())

    # cells by unit against the plan
    print(f"\ncells by unit in {source}")
    print(f"{'unit':34s} {'cells':>7s} {'planned':>8s} {'ratio':>6s} {'area um2':>10s}")
    for unit, (_, planned) in list(UNITS.items()) + [("Top level", (None, 0))]:
        ratio = f"{counts[unit] / planned:6.2f}" if planned else "     -"
        print(f"{unit:34s} {counts[unit]:7d} {planned:8d} {ratio} {areas[unit]:10.0f}")
    planned_total = sum(planned for _, planned in UNITS.values())
    print(f"{'total':34s} {total:7d} {planned_total:8d} {total / planned_total:6.2f} {sum(areas.values()):10.0f}")
    largest = max((u for u in counts if u != "Top level"), key=lambda u: counts[u])
    print(f"largest unit: {largest} ({counts[largest]} cells)")
    macro_area = sum(library[cell][0] for _, cell in macros)
    print(f"macros: {len(macros)}, area {macro_area:.0f} um2")

    # share of banned cells
    used = Counter(cell for _, cell in instances if not PHYSICAL.search(cell) and cell.startswith("sky130_fd_sc_hd__"))
    banned_used = {cell: used[cell] for cell in banned if used[cell]}
    share = 100.0 * sum(banned_used.values()) / max(total, 1)
    print("\nbanned cells in use: " + ", ".join(f"{c.replace('sky130_fd_sc_hd__', '')} {n}" for c, n in sorted(banned_used.items(), key=lambda x: -x[1])))
    print(f"banned share: {sum(banned_used.values())} of {total} instances = {share:.2f}% (limit {args.limit_pct}%)")
    if share >= args.limit_pct:
        print("FAIL: banned share at or over the limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
