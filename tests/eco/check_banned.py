#!/usr/bin/env python3
"""Kasos-TPG banned cells of an ECO netlist"""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "flow"))
import cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the ECO layout")
    parser.add_argument("--banned", required=True, help="cells that the kit update bans, one a line")
    args = parser.parse_args()

    # read the list and the netlist
    try:
        banned = set(Path(args.banned).read_text().split())
        print(f"check_banned: {len(banned)} banned cells listed in {args.banned}", flush=True)
        instances = cells.read_verilog_instances(args.netlist)
    except OSError as error:
        print(f"check_banned: FAIL, {error}")
        return 1
    if not banned or not instances:
        print(f"check_banned: FAIL, {'the banned list' if not banned else args.netlist} is empty")
        return 1
    print(f"check_banned: {len(instances)} instances in {args.netlist}", flush=True)

    # count the instances of banned cells
    found = sorted((name, cell) for name, cell in instances if cell in banned)
    print(f"check_banned: {len(found)} instances of banned cells")
    for cell, count in Counter(cell for _, cell in found).most_common():
        print(f"check_banned: {cell}: {count}")
    for name, cell in found[:20]:
        print(f"check_banned: banned {cell} {name}")
    if found:
        print(f"check_banned: FAIL, {len(found)} banned cells in the netlist")
        return 1
    print("check_banned: PASS, no banned cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
