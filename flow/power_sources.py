#!/usr/bin/env python3
"""Kasos-TPG supply feed points"""

import argparse
import re
import sys
from pathlib import Path


def met5_straps(def_file):
    """{net: [(x1, x2, y)]} of the met5 straps in a DEF, in microns."""
    text = Path(def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for width, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW)\s+met5\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if int(y1) == int(y2) and int(width) > 0:
                straps.setdefault(name.group(1), []).append((int(x1) / scale, int(x2) / scale, int(y1) / scale))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--inset", type=float, default=1.0, help="distance of a feed point from the strap's end")
    args = parser.parse_args()

    # a feed point at each end of every met5 strap, on the west and east edges
    straps = met5_straps(args.def_file)
    if not straps:
        sys.exit("power_sources: no met5 straps in the DEF")
    print("# supply enters at both ends of every met5 strap, on the west and east edges")
    print("[power]")
    for net in sorted(straps):
        points = []
        for x1, x2, y in sorted(straps[net], key=lambda s: s[2]):
            points.append(f'["met5", {min(x1, x2) + args.inset:.2f}, {y:.2f}]')
            points.append(f'["met5", {max(x1, x2) - args.inset:.2f}, {y:.2f}]')
        print(f"sources.{net} = [\n  " + ",\n  ".join(points) + ",\n]")


if __name__ == "__main__":
    main()
