#!/usr/bin/env python3
"""Kasos-TPG repair buffers by stage, cause and unit"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_kinds import ADDED
from cells import open_text

STAGES = [
    ("placement", "6_place"),
    ("clock tree", "9_cts"),
    ("tree repair", "10_repair"),
    ("groute repair", "11_groute"),
    ("detailed route", "12_route"),
    ("routed ECO", "13_eco"),
]
PATTERNS = {kind: pattern for kind, _, pattern in ADDED}
REPAIR = PATTERNS["repair buffers"]
PASSED = [REPAIR, PATTERNS["hold buffers"], PATTERNS["port buffers"]]
NUMBER = re.compile(r"(\d+)$")
PHYSICAL = re.compile(r"__(diode|fakediode|tapvpwrvgnd|fill|decap)_")
TEST_PORTS = ("scan_en", "test_mode")
HIGH_FANOUT = 32
LONG_NET = 1000.0


def fail(message):
    print(f"repair_causes: FAIL: {message}", flush=True)
    sys.exit(1)


def leaf(name):
    return name.rsplit(".", 1)[-1]


def added_buffer(name):
    return any(pattern.search(leaf(name)) for pattern in PASSED)


def read_outputs(paths):
    """Return {cell: set of output pins or buses} of the Liberty files."""
    outputs = defaultdict(set)
    for path in paths:
        if not path.is_file():
            fail(f"cannot read {path}")
        cell = pin = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    if not outputs:
        fail("no output pins in the Liberty files")
    return outputs


def read_components(path):
    """Return {instance: (master, x, y)} of the COMPONENTS section, checked against its count."""
    declared = None
    components = {}
    for line in open_text(path):
        if declared is None:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*\(\s*(-?\d+)\s+(-?\d+)\s*\))?", line)
        if match:
            x, y = match.group(3), match.group(4)
            components[match.group(1).replace("\\", "")] = (match.group(2), int(x or 0), int(y or 0))
    else:
        fail(f"{path} has no complete COMPONENTS section")
    if len(components) != declared:
        fail(f"{path} declares {declared} components, {len(components)} were read")
    return components


def read_nets(path):
    """Return the units per micron, port directions and {net: (pins, route box)} of a DEF."""
    units = None
    ports = {}
    nets = {}
    section = None
    port = None
    net = None
    connections = False
    for line in open_text(path):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        head = re.match(r"(PINS|NETS)\s+\d+\s*;", line)
        if head:
            section = head.group(1)
            continue
        if line.startswith(("END PINS", "END NETS")):
            section = None
            continue
        if section == "PINS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                port = match.group(1).replace("\\", "")
            match = re.search(r"DIRECTION\s+(\w+)", line)
            if match and port:
                ports[port] = match.group(1)
        elif section == "NETS":
            match = re.match(r"\s*-\s+(\S+)(.*)", line)
            if match:
                net = match.group(1).replace("\\", "")
                nets[net] = [[], None]
                rest = match.group(2)
                connections = True
            else:
                rest = line
            if net is None:
                continue
            # the pins come first, over one or more lines, up to the first option
            if connections:
                pins, plus, rest = rest.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
                    nets[net][0].append((instance.replace("\\", ""), pin.replace("\\", "")))
                connections = not plus and not pins.rstrip().endswith(";")
            # route points, with * for the last value and RECT offsets skipped
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", rest))
            box = nets[net][1]
            x = y = None
            for token_x, token_y in points:
                x = x if token_x == "*" else int(token_x)
                y = y if token_y == "*" else int(token_y)
                if x is None or y is None:
                    continue
                box = [x, y, x, y] if box is None else [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
            nets[net][1] = box
            if line.rstrip().endswith(";"):
                net = None
    if units is None or not nets:
        fail(f"{path} has no UNITS or no NETS section")
    return units, ports, nets


def read_log_steps(path):
    """Return the buffering steps of a stage log in order: [(step, buffers, nets, findings)]."""
    if not path.is_file():
        fail(f"cannot read {path}")
    steps = []
    findings = Counter()
    for line in open_text(path):
        match = re.search(r"RSZ-\d+\] Found (\d+) (.+?)\.", line)
        if match and "endpoints" not in match.group(2):
            findings[re.sub(r"^net\(s\) ahead of set or reset pins.*", "nets near set, reset or blocks", match.group(2))] += int(match.group(1))
        match = re.search(r"RSZ-9914\] (\d+) nets meet their limits too narrowly", line)
        if match:
            findings["nets near a limit"] += int(match.group(1))
        match = re.search(r"RSZ-9912\] Tie cells .*added (\d+)", line)
        if match:
            findings["buffers behind tie cells"] += int(match.group(1))
        match = re.search(r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets", line)
        if match:
            steps.append(("design repair", int(match.group(1)), int(match.group(2)), findings))
            findings = Counter()
        match = re.search(r"RSZ-0040\] Inserted (\d+) buffers\.", line)
        if match:
            steps.append(("setup repair", int(match.group(1)), None, Counter()))
    return steps


def stage_of_buffers(layout, logs):
    """Give each repair buffer of the last stage the stage and step that added it."""
    seen = set()
    origin = {}
    table = []
    for stage, name in STAGES:
        path = layout / f"{name}.def"
        if not path.is_file():
            fail(f"cannot read {path}")
        print(f"repair_causes: reading {path}", flush=True)
        components = read_components(path)
        buffers = {instance for instance in components if REPAIR.search(leaf(instance))}
        added = sorted(buffers - seen, key=lambda instance: int(NUMBER.search(instance).group(1)))
        steps = read_log_steps(logs / f"{name}.log")
        counted = sum(count for _, count, _, _ in steps)
        # Setup repair takes some of its own moves back, so a stage may keep
        # fewer buffers than its log counts, but never more.
        if counted < len(added):
            fail(f"{name}.log reports {counted} repair buffers, {name}.def has {len(added)} new ones")
        if counted > len(added):
            print(f"repair_causes: {name} kept {len(added)} of the {counted} repair buffers its log counts", flush=True)
        # the buffers are numbered in the order of insertion, so the log's steps take them in turn
        start = 0
        for step, count, nets, findings in steps:
            kept = added[start:start + count]
            for instance in kept:
                origin[instance] = (stage, step)
            table.append((stage, step, len(kept), nets, findings))
            start += count
        seen |= buffers
    return origin, table, components, seen - set(components)


def unit_of(instance):
    levels = instance.split(".")[:-1]
    if not levels:
        return "top level"
    if levels[0].startswith("g_") and len(levels) > 1:
        return ".".join(levels[:2])
    return levels[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True, help="build folder of the design, such as build/kasos_tpg")
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--top", type=int, default=25, help="rows of the net and bus tables")
    parser.add_argument("--nets", type=Path, help="also write each buffered net, its driver and its buffers to this file")
    args = parser.parse_args()
    layout, logs = args.build / "layout", args.build / "logs"

    # stage and step of each buffer
    origin, steps, components, removed = stage_of_buffers(layout, logs)
    outputs = read_outputs(args.lib)
    units, ports, nets = read_nets(layout / f"{STAGES[-1][1]}.def")
    print(f"repair_causes: {len(origin)} repair buffers in {STAGES[-1][1]}.def, {len(removed)} added and later removed", flush=True)

    # drivers and loads of each net
    driver = {}
    loads = defaultdict(list)
    net_of_input = {}
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if instance not in components:
                fail(f"net {net} names {instance}, which is not a component")
            master = components[instance][0]
            if PHYSICAL.search(master):
                continue
            if master not in outputs:
                fail(f"{master} of {instance} is in no Liberty file")
            if pin in outputs[master] or re.sub(r"\[\d+\]$", "", pin) in outputs[master]:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
                if added_buffer(instance):
                    net_of_input[instance] = net
    output_net = {}
    for net, (instance, _) in driver.items():
        if instance != "PIN" and added_buffer(instance):
            output_net[instance] = net

    # walk back from each repair buffer to the first driver that is not a buffer added by the layout
    def root_net(instance):
        net = net_of_input.get(instance)
        for _ in range(1000):
            if net is None or net not in driver:
                fail(f"cannot trace the driver of {instance}")
            source = driver[net][0]
            if source == "PIN" or not added_buffer(source):
                return net
            net = net_of_input.get(source)
        fail(f"buffer loop behind {instance}")

    # the buffered tree of each root net: its buffers, its final loads and its extent
    def tree(net):
        buffers, sinks, boxes, stack = [], [], [], [net]
        while stack:
            current = stack.pop()
            boxes.append(nets[current][1])
            for instance, pin in loads[current]:
                if instance != "PIN" and added_buffer(instance) and instance in output_net:
                    buffers.append(instance)
                    stack.append(output_net[instance])
                else:
                    sinks.append((instance, pin))
        return buffers, sinks, boxes

    roots = defaultdict(list)
    for instance in origin:
        if instance in components:
            roots[root_net(instance)].append(instance)
    records = []
    for net, buffers in roots.items():
        _, sinks, boxes = tree(net)
        source, source_pin = driver[net]
        points = [box for box in boxes if box]
        extent = 0.0
        if points:
            width = max(box[2] for box in points) - min(box[0] for box in points)
            height = max(box[3] for box in points) - min(box[1] for box in points)
            extent = (width + height) / units
        macro_loads = sum(1 for instance, _ in sinks if instance != "PIN" and not components[instance][0].startswith("sky130_fd_sc_hd__"))
        if source == "PIN" and source_pin in TEST_PORTS:
            kind = "test control"
        elif source != "PIN" and "__conb_" in components[source][0]:
            kind = "tie"
        elif source != "PIN" and not components[source][0].startswith("sky130_fd_sc_hd__"):
            kind = "SRAM output"
        elif macro_loads:
            kind = "SRAM input"
        elif source == "PIN" or any(instance == "PIN" for instance, _ in sinks):
            kind = "port"
        elif len(sinks) >= HIGH_FANOUT:
            kind = "high fanout"
        elif extent >= LONG_NET:
            kind = "long"
        else:
            kind = "local"
        unit = f"port {source_pin}" if source == "PIN" else unit_of(source)
        records.append((net, unit, kind, buffers, len(sinks), extent, "port" if source == "PIN" else components[source][0].replace("sky130_fd_sc_hd__", "")))

    # one line per net, for timing the nets one by one
    if args.nets:
        with open(args.nets, "w") as table:
            for net, unit, kind, buffers, sinks, extent, master in records:
                source, source_pin = driver[net]
                by_stage = Counter(origin[b][0] for b in buffers)
                table.write("\t".join([net, source_pin if source == "PIN" else f"{source}/{source_pin}", master, unit, kind, str(sinks), f"{extent:.0f}",
                                        " ".join(f"{stage.replace(' ', '_')}={count}" for stage, count in by_stage.items()), " ".join(buffers)]) + "\n")
        print(f"repair_causes: {len(records)} nets written to {args.nets}", flush=True)

    # buffers by stage and step, with what each log found
    total = len(origin)
    print(f"\nrepair buffers by stage and step ({total} in all)")
    print(f"{'stage':16s} {'step':14s} {'buffers':>8s} {'nets':>6s}  log findings")
    for stage, step, count, nets_repaired, findings in steps:
        found = ", ".join(f"{text} {number}" for text, number in findings.items())
        print(f"{stage:16s} {step:14s} {count:8d} {nets_repaired if nets_repaired is not None else '-':>6}  {found}")
    print(f"{'removed later':16s} {'':14s} {len(removed):8d}")

    # buffers by kind of net and stage
    stages = [stage for stage, _ in STAGES if any(stage == s for s, _ in origin.values())]
    print("\nrepair buffers by kind of net and stage (nets named by their first driver that is not a buffer)")
    print(f"{'kind':14s} {'nets':>6s} {'buffers':>8s} " + " ".join(f"{stage:>13s}" for stage in stages) + f" {'loads':>7s} {'mean um':>8s}")
    kinds = defaultdict(list)
    for record in records:
        kinds[record[2]].append(record)
    for kind, group in sorted(kinds.items(), key=lambda item: -sum(len(r[3]) for r in item[1])):
        by_stage = Counter(origin[b][0] for r in group for b in r[3])
        count = sum(len(r[3]) for r in group)
        mean = sum(r[5] for r in group) / len(group)
        print(f"{kind:14s} {len(group):6d} {count:8d} " + " ".join(f"{by_stage[stage]:13d}" for stage in stages) + f" {sum(r[4] for r in group):7d} {mean:8.0f}")

    # buffers by unit of the first driver
    print("\nrepair buffers by unit of the first driver")
    print(f"{'unit':24s} {'nets':>6s} {'buffers':>8s} " + " ".join(f"{stage:>13s}" for stage in stages) + "  kinds")
    by_unit = defaultdict(list)
    for record in records:
        by_unit[record[1] if not record[1].startswith("port ") else "ports"].append(record)
    for unit, group in sorted(by_unit.items(), key=lambda item: -sum(len(r[3]) for r in item[1])):
        by_stage = Counter(origin[b][0] for r in group for b in r[3])
        by_kind = Counter()
        for record in group:
            by_kind[record[2]] += len(record[3])
        print(f"{unit:24s} {len(group):6d} {sum(len(r[3]) for r in group):8d} " + " ".join(f"{by_stage[stage]:13d}" for stage in stages)
              + "  " + ", ".join(f"{kind} {number}" for kind, number in by_kind.most_common(3)))

    # buses and nets that take the most buffers
    buses = defaultdict(list)
    for record in records:
        buses[(re.sub(r"\[\d+\]", "[*]", record[0]), record[1])].append(record)
    print(f"\nbuses with the most repair buffers (top {args.top})")
    print(f"{'bus or net':44s} {'unit':20s} {'nets':>5s} {'buffers':>8s} {'loads':>6s} {'max um':>7s} kind")
    for (bus, unit), group in sorted(buses.items(), key=lambda item: -sum(len(r[3]) for r in item[1]))[:args.top]:
        print(f"{bus[:44]:44s} {unit[:20]:20s} {len(group):5d} {sum(len(r[3]) for r in group):8d} {sum(r[4] for r in group):6d} "
              f"{max(r[5] for r in group):7.0f} {Counter(r[2] for r in group).most_common(1)[0][0]}")
    print(f"\nnets with the most repair buffers (top {args.top})")
    print(f"{'net':44s} {'driver':12s} {'buffers':>8s} {'loads':>6s} {'um':>7s} kind")
    for net, unit, kind, buffers, sinks, extent, master in sorted(records, key=lambda r: -len(r[3]))[:args.top]:
        print(f"{net[:44]:44s} {master[:12]:12s} {len(buffers):8d} {sinks:6d} {extent:7.0f} {kind}")


if __name__ == "__main__":
    main()
