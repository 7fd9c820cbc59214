#!/usr/bin/env python3
"""Kasos-TPG pin plan"""

import argparse
import os
import re
import sys
from pathlib import Path

# met2 and met3 tracks of the kit: offset and pitch in um
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"pins: {name} is not set")
    return value


def read_ports(netlist, top):
    """Port bits of the top module in declaration order, as {name: direction}."""
    text = Path(netlist).read_text()
    body = re.search(rf"module\s+{top}\b(.*?)endmodule", text, re.S).group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, centre, pitch, layer):
    """Positions along an edge for names, centred, one pitch apart, on tracks."""
    first = centre - pitch * (len(names) - 1) / 2
    return [(name, on_track(first + index * pitch, layer)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = setting("DESIGN")
    side_layer = setting("PIN_LAYER_SIDE")
    south_layer = setting("PIN_LAYER_SOUTH")
    side_pitch = float(setting("PIN_PITCH_SIDE"))
    south_pitch = float(setting("PIN_PITCH_SOUTH"))

    plan = Path(args.plan).read_text()
    die_w, die_h = map(float, re.search(r"set die_area \{0 0 (\S+) (\S+)\}", plan).groups())
    channel_middle = float(re.search(r"set channel_middle (\S+)", plan).group(1))

    ports = read_ports(args.netlist, top)
    west = [p for p in ports if p.startswith("hit_")]
    east = [p for p in ports if p.startswith("stub_")]
    south = [p for p in ports if p not in west and p not in east]
    unknown = [p for p in south if not p.startswith(("scan_", "test_mode", "rst_n", "clk", "reg_"))]
    if unknown:
        sys.exit(f"pins: no edge for {', '.join(unknown)}")

    # scan and test to the west of the register port, which sits at the middle of the south edge
    scan = [p for p in south if p.startswith(("scan_", "test_mode"))]
    main_clock = [p for p in south if p in ("clk", "rst_n")]
    register = [p for p in south if p.startswith("reg_")]
    south = scan + main_clock + register

    placements = []
    for name, y in spread(west, channel_middle, side_pitch, side_layer):
        placements.append((name, side_layer, 0.0, y))
    for name, y in spread(east, channel_middle, side_pitch, side_layer):
        placements.append((name, side_layer, die_w, y))
    register_middle = len(scan) + len(main_clock) + len(register) / 2
    centre = die_w / 2 + (len(south) / 2 - register_middle) * south_pitch
    for name, x in spread(south, centre, south_pitch, south_layer):
        placements.append((name, south_layer, x, 0.0))

    if len(placements) != len(ports):
        sys.exit("pins: some ports have no place")
    lines = ["# Kasos-TPG pin plan"]
    for name, layer, x, y in placements:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pins: {len(west)} west, {len(east)} east, {len(south)} south -> {args.out}")


if __name__ == "__main__":
    main()
