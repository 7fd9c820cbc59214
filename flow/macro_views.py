#!/usr/bin/env python3
"""Kasos-TPG run-time views of the SRAM macro"""

import argparse
import re
import sys
from pathlib import Path

LIMITED_BUSES = ("addr0", "addr1", "wmask0")


def strip_slew_limit(text):
    """Drop the max_transition of the address and mask buses, and nothing else."""
    out = []
    bus = None
    removed = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if match:
            bus = match.group(1)
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:", line):
            removed.append(bus)
            continue
        out.append(line)
    if sorted(removed) != sorted(LIMITED_BUSES):
        sys.exit(f"macro_views: expected a slew limit on {LIMITED_BUSES}, found {removed}")
    return "".join(out), removed


def add_antenna_area(text, area):
    """Give every input pin a gate area, so that the router protects the nets into the macro."""
    out = []
    pins = 0
    direction_input = re.compile(r"^(\s*)DIRECTION\s+INPUT\s*;")
    for line in text.splitlines(keepends=True):
        out.append(line)
        match = direction_input.match(line)
        if match:
            out.append(f"{match.group(1)}ANTENNAGATEAREA {area} ;\n")
            pins += 1
    text = "".join(out)
    text = re.sub(r"^VERSION\s+5\.\d+\s*;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    return text, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out-lib", required=True)
    parser.add_argument("--out-lef", required=True)
    parser.add_argument("--gate-area", default="0.06")
    args = parser.parse_args()

    # write the Liberty copy without the pin slew limit
    text, removed = strip_slew_limit(Path(args.lib).read_text())
    Path(args.out_lib).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out_lib).write_text(text)
    print(f"macro_views: removed max_transition from {', '.join(removed)} -> {args.out_lib}")

    # write the LEF copy with antenna gate areas
    text, pins = add_antenna_area(Path(args.lef).read_text(), args.gate_area)
    Path(args.out_lef).write_text(text)
    print(f"macro_views: ANTENNAGATEAREA {args.gate_area} on {pins} input pins -> {args.out_lef}")


if __name__ == "__main__":
    main()
