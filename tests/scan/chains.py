#!/usr/bin/env python3
"""Kasos-TPG scan chain file against a netlist"""

import argparse
import re
import sys

CHAINS = 9
CLK_CHAINS = 8

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)")
INPUT = re.compile(r"\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "Z"}
BUFFER = re.compile(r"sky130_fd_sc_hd__((buf|clkbuf|bufbuf)_\d+|(clkdlybuf4s|dlymetal6s|dlygate)\w+)")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+")
SHOWN = 3


def plain(name):
    """Drop the escapes of a Verilog or database name."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def net_name(text):
    """One spelling per net, keeping the escape only where it is needed."""
    text = text.strip()
    if text.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", text[1:]):
        return text[1:]
    return text


class Netlist:
    """Cells, net drivers, input port bits and scan flip-flops of a flat netlist."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.cells = {}
        self.drivers = {}
        self.shorted = set()
        self.inputs = set()
        self.flops = set()
        for statement in text.split(";"):
            declaration = INPUT.match(statement)
            if declaration:
                self.add_input(declaration)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            instance = plain(match.group(2))
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[instance] = (match.group(1), pins)
            if "SCD" in pins:
                self.flops.add(instance)
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    if net in self.drivers:
                        self.shorted.add(net)
                    self.drivers[net] = (instance, pin)

    def add_input(self, declaration):
        port = net_name(declaration.group(3))
        if declaration.group(1) is None:
            self.inputs.add(port)
            return
        low, high = sorted((int(declaration.group(1)), int(declaration.group(2))))
        self.inputs.update(f"{port}[{bit}]" for bit in range(low, high + 1))

    def source(self, net):
        """Flip-flop or input port that drives the net through buffers and pairs of inverters
        only, the cells passed, and the reason when the path cannot be followed."""
        buffers = 0
        inverters = []
        while buffers <= len(self.cells):
            if not net:
                return None, buffers, "is unconnected"
            if "'" in net:
                return None, buffers, f"is tied to {net}"
            if net in self.shorted:
                return None, buffers, f"reaches net {plain(net)}, which has more than one driver"
            if net in self.inputs:
                return self.ends(net, buffers, inverters)
            if net not in self.drivers:
                return None, buffers, f"reaches net {plain(net)}, which no cell output drives"
            instance, pin = self.drivers[net]
            cell, pins = self.cells[instance]
            if instance in self.flops and pin == "Q":
                return self.ends(instance, buffers, inverters)
            if INVERTER.fullmatch(cell):
                inverters.append(f"{instance} ({cell})")
            elif not BUFFER.fullmatch(cell):
                return None, buffers, f"reaches {pin} of {instance} ({cell}), which is no buffer"
            net = pins.get("A")
            buffers += 1
        return None, buffers, "runs in a loop of buffers"

    @staticmethod
    def ends(source, buffers, inverters):
        """Repair can buffer a scan path with a pair of inverters, which keeps its
        sense; an odd count inverts the data that the chain file expects."""
        if len(inverters) % 2:
            return None, buffers, f"passes through {len(inverters)} inverters, the first {inverters[-1]}"
        return source, buffers, None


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


def check_links(chains, netlist):
    """Problems of the links from scan_in through every flip-flop to scan_out, and the buffers passed."""
    problems = []
    buffers = 0

    # trace every scan data input and scan output back to its source
    sinks = {f"SCD of {flop}": netlist.cells[flop][1]["SCD"] for flop in netlist.flops}
    sinks.update({f"scan_out[{chain}]": f"scan_out[{chain}]" for chain in range(CHAINS)})
    traced = {}
    fed = {}
    for sink, net in sinks.items():
        source, passed, reason = netlist.source(net)
        traced[sink] = (source, reason)
        buffers += passed
        if source:
            fed.setdefault(source, []).append(sink)

    # name the place of every flip-flop and port in the file
    places = {}
    for chain, names in chains.items():
        places[f"scan_in[{chain}]"] = f"chain {chain}, scan_in[{chain}]"
        for position, name in enumerate(names, 1):
            places[name] = f"chain {chain}, flip-flop {position} ({name})"

    # report sources that fork to two scan inputs
    for source, reached in sorted(fed.items()):
        if len(reached) > 1:
            where = places.get(source, plain(source))
            problems.append(f"{where} forks to {len(reached)} scan inputs: {', '.join(sorted(reached))}")

    # compare each link with the file
    for chain, names in sorted(chains.items()):
        wrong = []
        links = [(f"scan_in[{chain}]", names[0], 1)]
        links += [(names[index], names[index + 1], index + 2) for index in range(len(names) - 1)]
        links.append((names[-1], f"scan_out[{chain}]", len(names) + 1))
        for before, after, position in links:
            if after.startswith("scan_out["):
                sink = after
                where = f"chain {chain}, {after}"
                pin = "the port"
            elif after in netlist.flops:
                sink = f"SCD of {after}"
                where = f"chain {chain}, flip-flop {position} ({after})"
                pin = "its SCD"
            else:
                continue
            if not before.startswith("scan_in[") and before not in netlist.flops:
                continue
            source, reason = traced[sink]
            if reason:
                wrong.append(f"{where}: the path into {pin} {reason}")
            elif source != before:
                wrong.append(f"{where} is fed from {places.get(source, plain(source))},"
                             f" but the file has {plain(before)} before it")
        problems.extend(wrong[:SHOWN])
        if len(wrong) > SHOWN:
            problems.append(f"chain {chain}: {len(wrong) - SHOWN} more links differ from the file")
    return problems, buffers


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
    netlist = Netlist(args.netlist)
    flops = netlist.flops
    instances = len(netlist.cells)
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

    # follow every link through buffers and delay cells
    links = sum(len(names) + 1 for names in chains.values())
    print(f"scan: following {links} links back from the scan inputs")
    link_problems, buffers = check_links(chains, netlist)
    problems += link_problems
    print(f"scan: {buffers} buffers and delay cells on the scan paths")

    for problem in problems:
        print(f"scan: FAIL {problem}")
    if problems:
        return 1
    with open(args.plusargs, "w") as out:
        for chain, names in sorted(chains.items()):
            out.write(f"+length{chain}={len(names)}\n")
    print(f"scan: chain file agrees with the netlist, {len(seen)} flip-flops on {len(chains)} chains,"
          f" every link in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
