#!/usr/bin/env python3
"""Kasos-TPG scan chain file against a netlist"""

import argparse
import re
import sys

CHAINS = 9
CLK_CHAINS = 8

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    """Drop the escapes of a Verilog or database name."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def scan_flops(netlist):
    """Names of the instances that have a scan data input."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist).read(), flags=re.S)
    flops = set()
    instances = 0
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        instances += 1
        if "SCD" in PIN.findall(match.group(3)):
            flops.add(plain(match.group(2)))
    return flops, instances


def read_chains(path):
    """Chain number and flip-flop names of each line, or the problems found."""
    chains = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        first = re.fullmatch(r"scan_in\[(\d+)\]", words[0])
        last = re.fullmatch(r"scan_out\[(\d+)\]", words[-1])
        if len(words) < 3 or not first or not last or first.group(1) != last.group(1):
            problems.append(f"line {number} is not 'scan_in[i] flip-flops... scan_out[i]'")
            continue
        chain = int(first.group(1))
        if chain in chains:
            problems.append(f"line {number} repeats chain {chain}")
            continue
        chains[chain] = [plain(word) for word in words[1:-1]]
    missing = sorted(set(range(CHAINS)) - set(chains))
    extra = sorted(set(chains) - set(range(CHAINS)))
    if missing:
        problems.append(f"no line for chains {missing}")
    if extra:
        problems.append(f"lines for chains {extra}, which the block does not have")
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    # read both files
    print(f"scan: chains from {args.chains}")
    chains, problems = read_chains(args.chains)
    print(f"scan: scan flip-flops of {args.netlist}")
    flops, instances = scan_flops(args.netlist)
    print(f"scan: {instances} instances, {len(flops)} scan flip-flops")
    if instances == 0:
        problems.append("the netlist holds no instance")

    # every flip-flop on exactly one chain, and only flip-flops
    seen = {}
    for chain, names in sorted(chains.items()):
        for name in names:
            if name in seen:
                problems.append(f"{name} is on chains {seen[name]} and {chain}")
            seen[name] = chain
        unknown = [name for name in names if name not in flops]
        if unknown:
            problems.append(f"chain {chain}: {len(unknown)} names are no scan flip-flop of the netlist,"
                            f" such as {unknown[0]}")
    off_chain = sorted(flops - set(seen))
    if off_chain:
        problems.append(f"{len(off_chain)} scan flip-flops are on no chain, such as {off_chain[0]}")

    # lengths, and the clk chains balanced within one flip-flop
    for chain, names in sorted(chains.items()):
        print(f"scan: chain {chain}: {len(names)} flip-flops")
    clk_lengths = [len(chains[chain]) for chain in range(CLK_CHAINS) if chain in chains]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        problems.append(f"chains 0 to 7 hold {min(clk_lengths)} to {max(clk_lengths)} flip-flops,"
                        " not balanced within one")

    for problem in problems:
        print(f"scan: FAIL {problem}")
    if problems:
        return 1
    with open(args.plusargs, "w") as out:
        for chain, names in sorted(chains.items()):
            out.write(f"+length{chain}={len(names)}\n")
    print(f"scan: chain file agrees with the netlist, {len(seen)} flip-flops on {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
