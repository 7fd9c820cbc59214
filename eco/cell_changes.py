#!/usr/bin/env python3
"""Kasos-TPG cell changes of an ECO"""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import cells  # noqa: E402


def short(name):
    return name.replace("sky130_fd_sc_hd__", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--eco", required=True, help="netlist of the ECO layout")
    parser.add_argument("--banned", required=True, help="cells that the kit update bans, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=10.0)
    args = parser.parse_args()

    # read both netlists without the taps, which carry no logic
    frozen = {name: cell for name, cell in cells.read_verilog_instances(args.frozen) if "tapvpwrvgnd" not in cell}
    eco = {name: cell for name, cell in cells.read_verilog_instances(args.eco) if "tapvpwrvgnd" not in cell}
    banned = set(Path(args.banned).read_text().split())
    if not frozen or not eco:
        sys.exit("cell_changes: a netlist has no instances")

    # sort each instance into added, removed, resized or kept
    added = sorted(name for name in eco if name not in frozen)
    removed = sorted(name for name in frozen if name not in eco)
    resized = sorted(name for name in eco if name in frozen and eco[name] != frozen[name])
    changed = len(added) + len(removed) + len(resized)
    share = 100.0 * changed / len(frozen)
    left = sorted(name for name, cell in eco.items() if cell in banned)

    lines = [
        f"frozen instances {len(frozen)}, ECO instances {len(eco)}",
        f"added {len(added)}, removed {len(removed)}, resized {len(resized)}: {changed} changed, {share:.2f}% (limit {args.limit_pct:.0f}%)",
        f"banned cells left {len(left)}",
        "",
        "resized, by cells:",
    ]
    swaps = Counter((short(frozen[name]), short(eco[name])) for name in resized)
    lines += [f"  {old} -> {new}: {count}" for (old, new), count in sorted(swaps.items(), key=lambda item: -item[1])]
    lines += ["", "added, by cell:"]
    lines += [f"  {cell}: {count}" for cell, count in Counter(short(eco[name]) for name in added).most_common()]
    lines += ["", "removed, by cell:"]
    lines += [f"  {cell}: {count}" for cell, count in Counter(short(frozen[name]) for name in removed).most_common()]
    lines += ["", "instances:"]
    lines += [f"  resized {name} {short(frozen[name])} -> {short(eco[name])}" for name in resized]
    lines += [f"  added {name} {short(eco[name])}" for name in added]
    lines += [f"  removed {name} {short(frozen[name])}" for name in removed]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(f"cell_changes: {line}" for line in lines[:3]))

    # fail on a banned cell or too many changes
    if left:
        sys.exit(f"cell_changes: FAIL, {len(left)} banned cells left, first {left[0]}")
    if share > args.limit_pct:
        sys.exit(f"cell_changes: FAIL, {share:.2f}% of the instances changed")


if __name__ == "__main__":
    main()
