#!/usr/bin/env python3
"""Kasos-TPG clock gate copy fault"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")
COPY = re.compile(r"^(.*)_copy_(\d+)$")


def read_instances(text):
    """Return {instance: (cell, {pin: net}, start, end)} of a flat netlist."""
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances[match.group(2).strip()] = (match.group(1), pins, match.start(), match.end())
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist after the clock gate copies")
    parser.add_argument("--out", required=True, help="netlist with one register moved to another gate's copy")
    parser.add_argument("--register-file", required=True, help="where the moved register's name goes")
    args = parser.parse_args()

    # read the netlist
    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        print(f"gate_fault: FAIL, {error}")
        return 1
    instances = read_instances(text)
    print(f"gate_fault: {len(instances)} instances in {args.netlist}", flush=True)

    # find the copies by name, each beside an original of the same cell
    copies = {}
    for name, (cell, *_) in instances.items():
        match = COPY.match(name)
        if match and instances.get(match.group(1), (None,))[0] == cell:
            copies[name] = match.group(1)
    if not copies:
        print("gate_fault: FAIL, the netlist holds no clock gate copies")
        return 1
    print(f"gate_fault: {len(copies)} clock gate copies of {len(set(copies.values()))} gates")

    # take a register on the first copy and a copy of another gate with another enable
    first = sorted(copies)[0]
    first_net = instances[first][1]["GCLK"]
    other = next((name for name in sorted(copies) if copies[name] != copies[first]
                  and instances[name][1]["GATE"] != instances[first][1]["GATE"]), None)
    register = next((name for name in sorted(instances)
                     if name not in copies and instances[name][1].get("CLK") == first_net), None)
    if other is None or register is None:
        print("gate_fault: FAIL, no second gate or no register on the first copy")
        return 1

    # move the register's clock pin to the other copy's output
    _, _, start, end = instances[register]
    block = text[start:end]
    other_net = instances[other][1]["GCLK"]
    moved = re.sub(r"\.CLK\([^()]*\)", lambda _: f".CLK({other_net} )", block, count=1)
    Path(args.out).write_text(text[:start] + moved + text[end:])
    names = [name.lstrip("\\") for name in (register, first, other)]
    Path(args.register_file).write_text(names[0] + "\n")
    print(f"gate_fault: moved {names[0]} from {names[1]} to {names[2]}")
    print(f"gate_fault: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
