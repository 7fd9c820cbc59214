#!/usr/bin/env python3
"""Kasos-TPG SPEF capacitance scaling"""

import argparse

parser = argparse.ArgumentParser(description="scale every wire capacitance of a SPEF file")
parser.add_argument("spef")
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def scaled(line):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * args.scale:.6g}"
    return " ".join(fields) + "\n"


# scale each net's total and each entry of its CAP section, ground and coupling alike
section = None
count = 0
with open(args.spef) as source, open(args.out, "w") as target:
    for line in source:
        word = line.split()[0] if line.strip() else ""
        if word.startswith("*") and not word[1:].isdigit():
            section = word
            if word == "*D_NET":
                line = scaled(line)
        elif section == "*CAP" and word:
            line = scaled(line)
            count += 1
        target.write(line)
print(f"scale_spef: {count} capacitances scaled by {args.scale} into {args.out}")
