#!/usr/bin/env python3
"""Kasos-TPG exception census"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Warnings that every run gives: the taps have no Liberty view, and the two
# clocks have no common period, which the delay bounds of the crossings
# stand in for.
EXPECTED = [
    re.compile(r"^Warning 198: .* module sky130_fd_sc_hd__tapvpwrvgnd_1 not found"),
    re.compile(r"^Warning 1010: No common period was found between clocks \w+ and \w+\.$"),
]


def fail(message):
    print(f"exceptions: FAIL: {message}", flush=True)
    sys.exit(1)


def unit_of(endpoint):
    if "/" not in endpoint:
        return "ports"
    instance = endpoint.rsplit("/", 1)[0]
    if "." not in instance:
        return "top level"
    return instance.split(".", 1)[0]


def run_mode(mode, sdc, args, out_dir):
    table = out_dir / f"{mode}.tsv"
    log = out_dir / f"{mode}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CENSUS_NETLIST=str(args.netlist), CENSUS_LIBS=" ".join(str(lib) for lib in args.lib),
               CENSUS_SDC=str(sdc), CENSUS_OUT=str(table))
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(HERE / "exceptions.tcl")]
    print(f"exceptions: {mode}: {' '.join(command)} on {sdc}", flush=True)

    # pass the census lines through as they come, and keep the rest for the log
    unexpected = []
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log_file.write(line)
            line = line.rstrip("\n")
            if line.startswith("census: "):
                print(f"exceptions: {mode}: {line[8:]}", flush=True)
            elif re.match(r"^(Warning|Error)", line) and not any(p.match(line) for p in EXPECTED):
                unexpected.append(line)
        status = process.wait()

    if unexpected:
        for line in unexpected[:20]:
            print(f"exceptions: {mode}: {line}")
        fail(f"{mode}: {len(unexpected)} warnings or errors in {log}")
    if status != 0:
        fail(f"{mode}: the timer ended with status {status}, see {log}")
    rows = [line.rstrip("\n").split("\t") for line in open(table)] if table.exists() else []
    if not rows or rows[-1] != ["end"]:
        fail(f"{mode}: {table} is missing or incomplete")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    # check the inputs before starting the timer
    modes = []
    for item in args.sdc:
        if "=" not in item:
            fail(f"--sdc {item}: expected MODE=FILE")
        mode, sdc = item.split("=", 1)
        modes.append((mode, Path(sdc).resolve()))
    for path in [args.netlist, *args.lib, *(sdc for _, sdc in modes)]:
        if not path.is_file():
            fail(f"cannot read {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    exceptions = {}
    covered = Counter()
    by_unit = defaultdict(Counter)
    pairs = defaultdict(Counter)
    findings = []
    case_lines = set()
    timed = {}
    for mode, sdc in modes:
        rows = run_mode(mode, sdc, args, args.out)
        for row in rows:
            kind = row[0]
            if kind == "case":
                case_lines.add((row[1], row[2]))
            elif kind == "exception":
                _, index, command, place, side, text = row
                exceptions[index] = (place, command, side, text)
                covered[(index, mode)] += 0
            elif kind == "covered":
                _, index, launch, capture, endpoint, _ = row
                covered[(index, mode)] += 1
                by_unit[unit_of(endpoint)][(index, mode)] += 1
                pairs[(index, mode)][f"{launch} to {capture}"] += 1
            elif kind == "applied" and row[3] == "-":
                findings.append(f"{mode}: {exceptions[row[1]][0]} was not checked for being in force")
            elif kind == "applied" and row[3] != "0":
                findings.append(f"{mode}: {exceptions[row[1]][0]} is not in force at {row[3]} of its endpoints")
            elif kind == "inside" and (row[5] != "0" or row[6] != "0"):
                findings.append(f"{mode}: inside {row[1]}, {row[2]} side: {row[5]} worst paths changed by an exception, "
                                f"{row[6]} under a delay bound")
            elif kind == "timed":
                timed[mode] = int(row[1])
    for (index, mode), count in covered.items():
        if count == 0:
            findings.append(f"{mode}: {exceptions[index][0]} covers no endpoint")

    # tables
    lines = [f"exceptions of {', '.join(f'{m} ({s.name})' for m, s in modes)} on {args.netlist}", ""]
    names = [mode for mode, _ in modes]
    lines.append(f"{'line':24s} {'command':19s} {'side':7s} " + " ".join(f"{m:>7s}" for m in names) + "  clocks")
    for index, (place, command, side, text) in exceptions.items():
        clocks = ", ".join(sorted({pair for mode in names for pair in pairs[(index, mode)]}))
        lines.append(f"{place:24s} {command:19s} {side:7s} " + " ".join(f"{covered[(index, m)]:7d}" for m in names)
                     + f"  {clocks}")
    totals = [sum(covered[(index, m)] for index in exceptions) for m in names]
    lines.append(f"{'total':52s}" + " ".join(f"{t:7d}" for t in totals) + f"  {sum(totals)} in all")
    lines.append(f"{'timed endpoints':52s}" + " ".join(f"{timed.get(m, 0):7d}" for m in names)
                 + f"  {sum(timed.values())} in all")
    lines.append("")
    lines.append(f"case analysis lines: {len(case_lines)} ({', '.join(sorted(place for place, _ in case_lines))})")
    lines.append("")
    lines.append("covered endpoints by unit, each exception in each mode")
    header = [f"{exceptions[i][0].split(':')[-1]}/{m}" for i in exceptions for m in names]
    lines.append(f"{'unit':20s} " + " ".join(f"{h:>9s}" for h in header))
    for unit in sorted(by_unit, key=lambda u: (-sum(by_unit[u].values()), u)):
        lines.append(f"{unit:20s} " + " ".join(f"{by_unit[unit][(i, m)]:9d}" for i in exceptions for m in names))
    lines.append("")
    lines.extend(f"finding: {finding}" for finding in findings)
    if not findings:
        lines.append("no path inside one clock changed, and every exception is in force at every endpoint it covers")
    text = "\n".join(lines) + "\n"
    (args.out / "exceptions.txt").write_text(text)
    print(text, end="")
    print(f"exceptions: table written to {args.out / 'exceptions.txt'}")


if __name__ == "__main__":
    main()
