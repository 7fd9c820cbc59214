#!/usr/bin/env python3
"""Kasos-TPG scan chain view"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402

LIBRARY = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"\s*(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
KEYWORDS = {"module", "wire", "reg", "supply0", "supply1"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}

# cells that a trace passes, by base name
BUFFERS = re.compile(r"(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)$")
INVERTERS = re.compile(r"(inv|clkinv|clkinvlp|bufinv)$")
CLOCK_GATES = {"sdlclkp": "SCE", "dlclkp": "GATE"}

MAX_DEPTH = 64


class ChainError(Exception):
    pass


def base_of(cell):
    """Base name of a library cell without its drive strength, or None for other cells."""
    if not cell.startswith(LIBRARY):
        return None
    return re.sub(r"_\d+$", "", cell[len(LIBRARY):])


def net_name(text):
    """Plain name of a connected net, or None for a constant or an open pin."""
    text = text.strip()
    if not text or re.fullmatch(r"\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+", text):
        return None
    if text.startswith("\\"):
        match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text)
        if not match:
            raise ChainError(f"cannot read the net name '{text}'")
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.read(path)

    def read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", cells.open_text(path).read(), flags=re.S)
        modules = 0
        for statement in text.split(";"):
            statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                modules += 1
                continue
            if word in KEYWORDS:
                continue
            if word == "assign":
                raise ChainError(f"{path}: assign statements are not traced ({statement[:60]})")
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ChainError(f"{path}: cannot read '{statement[:60]}'")
            self.add_instance(match.group(1), net_name(match.group(2)), match.group(3))
        if modules != 1:
            raise ChainError(f"{path}: {modules} modules, expected one flat module")

    def declare(self, match):
        direction, high, low, names = match.groups()
        ports = self.inputs if direction == "input" else self.outputs
        for name in (net_name(part) for part in names.split(",")):
            if high is None:
                ports.add(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))

    def add_instance(self, cell, instance, body):
        if instance in self.cells:
            raise ChainError(f"{self.path}: instance {instance} is declared twice")
        self.cells[instance] = cell
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                parts = expression.strip("{}").split(",")
                connections = [(f"{pin}[{len(parts) - 1 - index}]", net_name(part)) for index, part in enumerate(parts)]
            else:
                connections = [(pin, net_name(expression))]
            for name, net in connections:
                if net is None:
                    continue
                pins[name] = net
                if base_of(cell) is not None and name in OUTPUT_PINS:
                    self.drivers[net].append((instance, name))
                else:
                    self.loads[net].append((instance, name))
        self.pins[instance] = pins

    def driver(self, net):
        """(instance, pin) of the one cell that drives a net, ("port", name) for an input, or None."""
        drivers = self.drivers.get(net, [])
        if net in self.inputs:
            drivers = drivers + [("port", net)]
        if len(drivers) > 1:
            raise ChainError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def is_scan_flop(self, instance):
        return "SCD" in self.pins[instance] and base_of(self.cells[instance]) is not None


def forward(netlist, net, scan_outs):
    """Scan inputs and scan-out ports that a net reaches through buffers and inverters: [(kind, name, inverted)]."""
    reached = []
    pending = [(net, False, 0)]
    seen = set()
    while pending:
        net, inverted, depth = pending.pop()
        if net in seen:
            raise ChainError(f"net {net} is reached twice through buffers, a loop")
        seen.add(net)
        if depth > MAX_DEPTH:
            raise ChainError(f"more than {MAX_DEPTH} buffers in a row at net {net}")
        if net in scan_outs:
            reached.append(("port", net, inverted))
        for instance, pin in netlist.loads.get(net, []):
            base = base_of(netlist.cells[instance]) or ""
            pins = netlist.pins[instance]
            if pin == "SCD" and netlist.is_scan_flop(instance):
                reached.append(("flop", instance, inverted))
            elif pin == "A" and BUFFERS.match(base) and "X" in pins:
                pending.append((pins["X"], inverted, depth + 1))
            elif pin == "A" and INVERTERS.match(base) and "Y" in pins:
                pending.append((pins["Y"], not inverted, depth + 1))
    return reached


def backward(netlist, net, through_gates):
    """Input port behind a net through buffers and inverters, and clock gates if asked: (port, inverted, gates)."""
    inverted = False
    gates = []
    for _ in range(MAX_DEPTH):
        driver = netlist.driver(net)
        if driver is None:
            raise ChainError(f"net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return pin, inverted, gates
        base = base_of(netlist.cells[instance]) or ""
        pins = netlist.pins[instance]
        if BUFFERS.match(base):
            net = pins.get("A")
        elif INVERTERS.match(base):
            net = pins.get("A")
            inverted = not inverted
        elif through_gates and base in CLOCK_GATES and pin == "GCLK":
            gates.append(instance)
            net = pins.get("CLK")
        else:
            raise ChainError(f"net {net} is driven by {instance} ({netlist.cells[instance]}), no buffer or inverter")
        if net is None:
            raise ChainError(f"{instance} has no connected input")
    raise ChainError(f"more than {MAX_DEPTH} cells in a row behind net {net}")


def clock_of(netlist, flop):
    """Clock port, active edge and clock gates of a flip-flop."""
    pins = netlist.pins[flop]
    if "CLK" in pins:
        falling = False
        clock_net = pins["CLK"]
    elif "CLK_N" in pins:
        falling = True
        clock_net = pins["CLK_N"]
    else:
        raise ChainError(f"{flop} has no connected clock pin")
    port, inverted, gates = backward(netlist, clock_net, True)
    return port, "fall" if falling != inverted else "rise", gates


def output_net(netlist, flop):
    """Output pins of a flip-flop with their nets, the inverted one marked."""
    pins = netlist.pins[flop]
    return [(pin, pins[pin], pin == "Q_N") for pin in ("Q", "Q_N") if pin in pins]


def next_element(netlist, where, nets, scan_outs):
    """The one scan input or scan-out port reached from the given nets, with the output pin used."""
    reached = []
    for pin, net, inverted in nets:
        for kind, name, path_inverted in forward(netlist, net, scan_outs):
            reached.append((kind, name, pin, inverted != path_inverted))
    if not reached:
        raise ChainError(f"chain breaks after {where}: no scan input or scan output follows")
    if len(reached) > 1:
        names = ", ".join(name for _, name, _, _ in reached[:4])
        raise ChainError(f"chain forks after {where}: {len(reached)} elements follow ({names})")
    kind, name, pin, inverted = reached[0]
    if inverted:
        raise ChainError(f"inverting path from {where} to {name}")
    return kind, name, pin


def trace_chains(netlist, scan_in_base, scan_out_base):
    """Each chain from its scan_in port to its scan_out port, in shift order."""
    scan_ins = sorted((port for port in netlist.inputs if re.fullmatch(rf"{scan_in_base}\[\d+\]", port)),
                      key=lambda port: int(re.search(r"\d+", port[len(scan_in_base):]).group()))
    scan_outs = {port for port in netlist.outputs if re.fullmatch(rf"{scan_out_base}\[\d+\]", port)}
    if not scan_ins:
        raise ChainError(f"no {scan_in_base} port in {netlist.path}")
    owner = {}
    chains = []
    for scan_in in scan_ins:
        flops = []
        kind, name, _ = next_element(netlist, scan_in, [("", scan_in, False)], scan_outs)
        while kind == "flop":
            if name in owner:
                raise ChainError(f"{name} is reached twice, in the chains from {owner[name]} and {scan_in}")
            owner[name] = scan_in
            kind, following, pin = next_element(netlist, name, output_net(netlist, name), scan_outs)
            flops.append((name, pin))
            name = following
        if not flops:
            raise ChainError(f"{scan_in} reaches {name} with no flip-flop between them")
        chains.append({"scan_in": scan_in, "scan_out": name, "flops": flops})

    # fail on scan flip-flops outside every chain
    stray = sorted(instance for instance in netlist.cells if netlist.is_scan_flop(instance) and instance not in owner)
    if stray:
        raise ChainError(f"{len(stray)} scan flip-flops are on no chain (a loop or an undriven scan input), {stray[0]} among them")
    return chains


def shift_enable(netlist, flops):
    """The one port and level that enable shift at the flip-flops' SCE pins."""
    enables = set()
    for flop in flops:
        net = netlist.pins[flop].get("SCE")
        if net is None:
            raise ChainError(f"{flop}: SCE is open or tied to a constant")
        port, inverted, _ = backward(netlist, net, False)
        enables.add((port, 0 if inverted else 1))
    if len(enables) != 1:
        raise ChainError(f"the scan flip-flops are enabled by {len(enables)} port levels: {sorted(enables)}")
    return enables.pop()


def read_flow_chains(path):
    """Ports and flip-flops of each line of the flow's chain file, by scan_in port."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 3:
            raise ChainError(f"{path}:{number}: expected 'scan_in flip-flops... scan_out'")
        chains[words[0]] = (words[-1], words[1:-1])
    return chains


def compare(chains, path):
    """Fail unless the traced chains are the flow's chains in the same order."""
    expected = read_flow_chains(path)
    traced = {chain["scan_in"]: chain for chain in chains}
    if set(expected) != set(traced):
        raise ChainError(f"{path} lists chains from {sorted(expected)}, the netlist {sorted(traced)}")
    for scan_in, (scan_out, names) in expected.items():
        chain = traced[scan_in]
        if chain["scan_out"] != scan_out:
            raise ChainError(f"chain from {scan_in} ends at {chain['scan_out']} in the netlist, at {scan_out} in {path}")
        flops = [name for name, _ in chain["flops"]]
        if flops != names:
            if len(flops) != len(names):
                raise ChainError(f"chain from {scan_in} has {len(flops)} flip-flops in the netlist, {len(names)} in {path}")
            position = next(index for index, (got, want) in enumerate(zip(flops, names)) if got != want)
            raise ChainError(f"chain from {scan_in} differs at flip-flop {position + 1}: "
                             f"{flops[position]} in the netlist, {names[position]} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the layout's final netlist")
    parser.add_argument("--chains", required=True, help="the flow's chain file")
    parser.add_argument("--handoff-netlist", help="netlist of the hand-off, which must hold every instance named")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="port held at a constant in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--design", default="kasos_tpg")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    try:
        # read the netlist
        print(f"chain_view: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        print(f"chain_view: {len(netlist.cells)} instances, {len(netlist.inputs)} inputs, {len(netlist.outputs)} outputs")

        # trace the chains and their clocks
        chains = trace_chains(netlist, args.scan_in, args.scan_out)
        gates = {}
        for chain in chains:
            clocks = set()
            chain["gates"] = []
            for flop, _ in chain["flops"]:
                port, edge, flop_gates = clock_of(netlist, flop)
                clocks.add((port, edge))
                chain["gates"].append(flop_gates)
                gates.update((gate, None) for gate in flop_gates)
            if len(clocks) != 1:
                raise ChainError(f"chain from {chain['scan_in']} mixes clocks: {sorted(clocks)}")
            chain["clock"], chain["edge"] = clocks.pop()

        # find the shift enable and add the held ports, which the netlist does not show
        enable_port, enable_level = shift_enable(netlist, [flop for chain in chains for flop, _ in chain["flops"]])
        holds = {enable_port: enable_level}
        for hold in args.hold:
            port, _, value = hold.partition("=")
            if port not in netlist.inputs or value not in ("0", "1"):
                raise ChainError(f"--hold {hold}: expected an input port of the netlist and 0 or 1")
            if port in holds and holds[port] != int(value):
                raise ChainError(f"--hold {hold} contradicts the shift enable {enable_port}={enable_level}")
            holds[port] = int(value)

        # check that shift opens every clock gate
        for gate in gates:
            cell = netlist.cells[gate]
            enable_pin = CLOCK_GATES[base_of(cell)]
            net = netlist.pins[gate].get(enable_pin)
            if net is None:
                raise ChainError(f"clock gate {gate}: {enable_pin} is open or tied to a constant")
            port, inverted, _ = backward(netlist, net, False)
            level = 0 if inverted else 1
            if holds.get(port) != level:
                raise ChainError(f"clock gate {gate}: {enable_pin} follows {port} at level {level}, which shift does not hold")
            gates[gate] = (cell, enable_pin, port, level)

        # compare with the flow's chain file and the hand-off netlist
        compare(chains, args.chains)
        print(f"chain_view: {len(chains)} chains in the order of {args.chains}")
        if args.handoff_netlist:
            names = {name for name, _ in cells.read_verilog_instances(args.handoff_netlist)}
            missing = [flop for chain in chains for flop, _ in chain["flops"] if flop not in names]
            missing += [gate for gate in gates if gate not in names]
            if missing:
                raise ChainError(f"{len(missing)} instances are not in {args.handoff_netlist}, {missing[0]} among them")
            print(f"chain_view: every flip-flop and clock gate is in {args.handoff_netlist}")
    except (ChainError, OSError) as error:
        sys.exit(f"chain_view: FAIL: {error}")

    # write the view
    lines = [
        f"# {args.design} scan chains, traced from {args.netlist} by flow/chain_view.py",
        f"design {args.design}",
        f"shift_enable {enable_port} {enable_level}",
    ]
    lines += [f"hold {port} {value}" for port, value in sorted(holds.items()) if port != enable_port]
    lines += [f"clock_gate {gate} {cell} {pin} {port} {level}" for gate, (cell, pin, port, level) in sorted(gates.items())]
    lines.append(f"chains {len(chains)}")
    for index, chain in enumerate(chains):
        gated = sum(1 for flop_gates in chain["gates"] if flop_gates)
        lines += [
            "",
            f"chain {index}",
            f"scan_in {chain['scan_in']}",
            f"scan_out {chain['scan_out']}",
            f"clock {chain['clock']} {chain['edge']}",
            f"length {len(chain['flops'])}",
            f"gated {gated}",
        ]
        for (flop, pin), flop_gates in zip(chain["flops"], chain["gates"]):
            lines.append(f"flop {flop} SCD {pin} {','.join(flop_gates) or '-'}")
        lines.append("end chain")
        print(f"chain_view: chain {index}, {chain['scan_in']} to {chain['scan_out']}, {chain['clock']} {chain['edge']}, "
              f"{len(chain['flops'])} flip-flops, {gated} behind clock gates")
    partial = out.with_name(out.name + ".part")
    try:
        partial.write_text("\n".join(lines) + "\n")
        partial.replace(out)
    except OSError as error:
        sys.exit(f"chain_view: FAIL: {error}")
    print(f"chain_view: {len(chains)} chains, {len(gates)} clock gates, shift enable {enable_port}={enable_level} -> {out}")


if __name__ == "__main__":
    main()
