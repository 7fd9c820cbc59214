#!/usr/bin/env python3
"""Kasos-TPG placed cells by kind"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cells import open_text, read_verilog_instances

KIT = "sky130_fd_sc_hd__"

# kinds of cell that the layout steps add, by master or by the names each step gives
PHYSICAL = [
    ("taps", re.compile(r"__tapvpwrvgnd_")),
    ("fillers", re.compile(r"__fill_")),
    ("decaps", re.compile(r"__decap_")),
]
ADDED = [
    ("antenna diodes", "master", re.compile(r"__(fakediode|diode)_")),
    ("spares", "name", re.compile(r"^spare_")),
    ("clock-gate buffers", "name", re.compile(r"_clock_buffer$")),
    ("clock-gate copies", "name", re.compile(r"^u_cell_copy_\d+$")),
    ("clock tree", "name", re.compile(r"^(clkbuf_(leaf_)?\d+_|clock_trunk_|clock_tap_)")),
    ("clock delay buffers", "name", re.compile(r"^clock_pad_")),
    ("hold buffers", "name", re.compile(r"^hold\d+$")),
    ("port buffers", "name", re.compile(r"^(input\d+|output\d+|scan_in_buffer_\d+|port_buffer_\w+)$")),
    ("port hold cells", "name", re.compile(r"^port_hold_\w+$")),
    ("SRAM pin drivers", "name", re.compile(r"^pin_driver_\d+$")),
    ("scan enable tree", "name", re.compile(r"^scan_enable_(\d+_\d+|repeater_\d+)$")),
    ("repair buffers", "name", re.compile(r"^(load_slew|rebuffer|split|wire|max_cap|max_length|fanout)\d+$")),
    ("logic rebuilt by repair", "name", re.compile(r"^(remap|clone)\d+$")),
    ("antenna repair cells", "name", re.compile(r"^(antbuf|antload)\d+$")),
    ("ties", "master", re.compile(r"__conb_")),
]
LOGIC = "synthesized logic"
ORDER = [LOGIC] + [kind for kind, _, _ in ADDED] + ["unclassified"]


def fail(message):
    print(f"cell_kinds: FAIL: {message}", flush=True)
    sys.exit(1)


def read_def_components(path):
    """Return [(instance, master)] of the COMPONENTS section, checked against its declared count."""
    declared = None
    instances = []
    for line in open_text(path):
        if declared is None:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            instances.append((match.group(1).replace("\\", ""), match.group(2)))
    else:
        fail(f"{path} has no complete COMPONENTS section")
    if len(instances) != declared:
        fail(f"{path} declares {declared} components, {len(instances)} were read")
    return instances


def kind_of(instance, master, synthesized):
    for kind, pattern in PHYSICAL:
        if pattern.search(master):
            return kind
    if not master.startswith(KIT):
        return "macros"
    if instance in synthesized:
        return LOGIC
    leaf = instance.rsplit(".", 1)[-1]
    for kind, field, pattern in ADDED:
        if pattern.search(master if field == "master" else leaf):
            return kind
    return "unclassified"


def main():
    parser = argparse.ArgumentParser()
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", type=Path)
    layout.add_argument("--netlist", type=Path)
    parser.add_argument("--synth", type=Path, required=True)
    args = parser.parse_args()

    # read the layout and the synthesized netlist
    source = args.def_file or args.netlist
    for path in (source, args.synth):
        if not path.is_file():
            fail(f"cannot read {path}")
    print(f"cell_kinds: reading {source}", flush=True)
    instances = read_def_components(source) if args.def_file else read_verilog_instances(source)
    if not instances:
        fail(f"no instances in {source}")
    synthesized = {name for name, _ in read_verilog_instances(args.synth)}
    if not synthesized:
        fail(f"no instances in {args.synth}")
    print(f"cell_kinds: {len(instances)} instances, {len(synthesized)} in the synthesized netlist", flush=True)

    # classify
    counts = Counter()
    masters = defaultdict(Counter)
    unclassified = []
    names = set()
    for instance, master in instances:
        kind = kind_of(instance, master, synthesized)
        counts[kind] += 1
        masters[kind][re.sub(r"_\d+$", "", master[len(KIT):]) if master.startswith(KIT) else master] += 1
        names.add(instance)
        if kind == "unclassified":
            unclassified.append((instance, master))
    removed = len(synthesized - names)

    # table
    placed = sum(counts[kind] for kind in ORDER)
    print(f"\ninstances by kind in {source}")
    print(f"{'kind':26s} {'cells':>7s}  masters")
    for kind in ORDER:
        common = ", ".join(f"{m} {n}" for m, n in masters[kind].most_common(4))
        more = " ..." if len(masters[kind]) > 4 else ""
        print(f"{kind:26s} {counts[kind]:7d}  {common}{more}")
    print(f"{'cells, as placed':26s} {placed:7d}  without taps, fillers, decaps and macros")
    for kind in [kind for kind, _ in PHYSICAL] + ["macros"]:
        print(f"{kind:26s} {counts[kind]:7d}  {', '.join(f'{m} {n}' for m, n in masters[kind].most_common(3))}")
    print(f"{'all instances':26s} {len(instances):7d}")
    print(f"synthesized instances not in the layout: {removed}")
    for instance, master in unclassified[:20]:
        print(f"unclassified: {instance} {master}")
    if len(unclassified) > 20:
        print(f"unclassified: {len(unclassified) - 20} more")


if __name__ == "__main__":
    main()
