#!/usr/bin/env python3
"""Kasos-TPG floorplan check"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import cells  # noqa: E402
import power_sources  # noqa: E402
import tomllib  # noqa: E402

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e?df\w+)_\d+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df\w+_\d+$")
LIMITED_PIN = re.compile(r"(addr0|addr1|wmask0)\[\d+\]$")
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}


class Failed(Exception):
    pass


def read_settings(path):
    """The exported settings of the flow's make file, with $(NAME) references resolved among themselves."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise Failed(f"setting {name} is missing or not a number")


def read_lef_sizes(paths):
    """Size of every macro of the LEF files, and the pin boxes of blocks."""
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO (\S+)(.*?)END\s+\1\b", text, re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                pins[name] = {}
                for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1\s", body, re.S):
                    rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))
                    if rect:
                        pins[name][pin.group(1)] = tuple(map(float, rect.groups()))
    return sizes, pins


def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failed(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups())}

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise Failed(f"{path} has no {name} section")
        return match.group(1)

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise Failed(f"unplaced component: {entry.strip()[:80]}")
    design["components"] = components

    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
        elif name:
            raise Failed(f"pin {name.group(1)} is not placed")
    design["pins"] = pins

    nets = {}
    for entry in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        routed = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        nets[name.group(1).replace("\\", "")] = (connections, routed)
    design["nets"] = nets

    # straps and rails, leaving out vias and the patches beside them
    supply_layers = set()
    for layer, width, shape, rest in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)([^\n]*)", section("SPECIALNETS")):
        if int(width) > 0 and shape in ("STRIPE", "FOLLOWPIN", "RING") and not re.search(r"\)\s*\w+\s*$", rest):
            supply_layers.add(layer)
    design["supply_layers"] = supply_layers

    regions = {}
    match = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        found = re.search(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if found:
            regions[found.group(1)] = tuple(int(v) / scale for v in found.groups()[1:])
    groups = {}
    match = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        words = entry.replace("\\", "").split()
        if len(words) >= 2 and words[0] == "-":
            region = re.search(r"\+\s*REGION\s+(\S+)", entry)
            members = [w for w in words[2:] if not w.startswith("+")]
            if region:
                members = members[:members.index("REGION")] if "REGION" in members else members
            groups[words[1]] = (region.group(1) if region else words[1], members)
    design["regions"] = regions
    design["groups"] = groups
    design["core"] = None
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        x1 = min(int(r[0]) for r in rows) / scale
        y1 = min(int(r[1]) for r in rows) / scale
        x2 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / scale
        y2 = max(int(r[1]) for r in rows) / scale + 2.72
        design["core"] = (x1, y1, x2, y2)
    return design


def transformed(box, origin, size, orient):
    """A box of a cell as drawn, placed at origin with the DEF orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    ox, oy = origin
    if orient == "N":
        return (ox + x1, oy + y1, ox + x2, oy + y2)
    if orient == "FS":
        return (ox + x1, oy + height - y2, ox + x2, oy + height - y1)
    if orient == "FN":
        return (ox + width - x2, oy + y1, ox + width - x1, oy + y2)
    if orient == "S":
        return (ox + width - x2, oy + height - y2, ox + width - x1, oy + height - y1)
    raise Failed(f"orientation {orient} is not expected")


def port_buffers(design, sizes, settings, required, check):
    """Every buffered port's buffer, named as the port stage names it, near its pin."""
    reach = number(settings, "PORT_BUFFER_MAX_DISTANCE")
    unbuffered = set(settings.get("PORT_UNBUFFERED", "").split())
    components = design["components"]
    ports = sorted(name for name in design["pins"] if name not in unbuffered)
    buffers = {port: "port_buffer_" + re.sub(r"[][]", "_", port).rstrip("_") for port in ports}
    if not required and not any(name in components for name in buffers.values()):
        print("note port buffers: none in this layout, which is ahead of the port stage", flush=True)
        return
    missing = [port for port in ports if buffers[port] not in components]
    distances = []
    for port in ports:
        if port in missing:
            continue
        master, _, x, y, _ = components[buffers[port]]
        if master not in sizes:
            raise Failed(f"{master} is in no LEF file")
        width, height = sizes[master]
        _, pin_x, pin_y = design["pins"][port]
        distances.append((abs(x + width / 2 - pin_x) + abs(y + height / 2 - pin_y), port))
    far = [port for distance, port in distances if distance > reach]
    farthest = max(distances, default=None)
    check("port buffers", bool(ports) and not missing and not far,
          f"{len(distances)} of {len(ports)} ports with their buffer, {len(far)} of them beyond {reach:.0f} um of the pin"
          + (f", farthest {farthest[0]:.1f} um ({farthest[1]})" if farthest else "")
          + (f", first without one {missing[0]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default=str(Path(__file__).resolve().parent.parent / "flow" / "config.mk"))
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--signoff", default=str(Path(__file__).resolve().parent.parent / "signoff" / "kasos_tpg.toml"))
    parser.add_argument("--port-buffers", action="store_true",
                        help="check only the port buffers, which the layout must hold, as on a routed layout")
    args = parser.parse_args()

    failures = []

    def check(name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        if not ok:
            failures.append(name)

    def summary():
        print(f"check_floorplan: {len(failures)} failed" + (f": {', '.join(failures)}" if failures else ""))
        return 1 if failures else 0

    try:
        settings = read_settings(args.settings)
        macro = settings.get("SRAM")
        print(f"check_floorplan: reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        sizes, macro_pins = read_lef_sizes(args.lef)

        # a routed layout gets the port buffer check alone, since its fillers and spares break the placement checks
        if args.port_buffers:
            port_buffers(design, sizes, settings, True, check)
            return summary()

        if not args.lib:
            raise Failed("no Liberty file given")
        library = cells.read_liberty(args.lib)
        if macro not in macro_pins:
            raise Failed(f"no LEF gives the pins of {macro}")
        components = design["components"]
        core = design["core"]
        if core is None:
            raise Failed("the DEF has no rows")
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        # utilization at the start, and as placed
        target = number(settings, "CORE_UTILIZATION")
        macro_area = sum(library[m][0] for m, *_ in components.values() if m == macro)
        if args.netlist:
            start_area = macro_area
            for _, cell in cells.read_verilog_instances(args.netlist):
                if cell == macro:
                    continue
                twin = re.sub(r"__(e?df)", r"__s\1", cell) if PLAIN_FLOP.match(cell) else cell
                start_area += library[twin][0]
            start = 100.0 * start_area / core_area
            tolerance = number(settings, "START_UTILIZATION_TOLERANCE")
            check("starting utilization", abs(start - target) <= tolerance,
                  f"{start:.2f}% of the core, target {target:.1f}% within {tolerance:g} point")
        placed_area = 0.0
        for master, *_ in components.values():
            if master not in sizes:
                raise Failed(f"{master} is in no LEF file")
            placed_area += sizes[master][0] * sizes[master][1]
        placed = 100.0 * placed_area / core_area
        check("placed utilization", target <= placed <= target + 10.0, f"{placed:.1f}% with taps, buffers and drivers, at most {target + 10:.0f}%")

        # outline: long side west to east
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        wanted = number(settings, "CORE_ASPECT")
        check("outline", abs(aspect - wanted) <= 0.05, f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {aspect:.2f}:1 against {wanted}:1")

        # macros: two rows of four, lower R0 and upper FS, central and side channels
        placed_macros = sorted((x, y, orient, name) for name, (master, status, x, y, orient) in components.items() if master == macro)
        check("macro count", len(placed_macros) == 8, f"{len(placed_macros)} macros of {macro}")
        width, height = sizes[macro]
        rows = sorted({y for _, y, _, _ in placed_macros})
        if len(rows) != 2 or len(placed_macros) != 8:
            raise Failed(f"macros stand in {len(rows)} rows, not two rows of four")
        lower = [m for m in placed_macros if m[1] == rows[0]]
        upper = [m for m in placed_macros if m[1] == rows[1]]
        orients_ok = all(m[2] == "N" for m in lower) and all(m[2] == "FS" for m in upper)
        check("macro orientation", orients_ok and len(lower) == 4, "lower row R0 (N), upper row MX (FS), read edges on the central channel")
        fixed_ok = all(components[m[3]][1] in ("FIXED", "FIRM") for m in placed_macros)
        check("macro status", fixed_ok, "every macro fixed")
        channel = rows[1] - rows[0] - height
        wanted = number(settings, "MACRO_CHANNEL")
        check("central channel", abs(channel - wanted) <= 0.1 * wanted, f"{channel:.1f} um, planned {wanted:.0f} um")
        gaps = [b[0] - a[0] - width for row in (lower, upper) for a, b in zip(row, row[1:])]
        least = number(settings, "MACRO_SIDE_CHANNEL")
        check("side channels", min(gaps) >= least - 0.5, f"{min(gaps):.1f} to {max(gaps):.1f} um, at least {least:.0f} um")
        inside = all(core[0] <= x and x + width <= core[2] and core[1] <= y and y + height <= core[3] for x, y, _, _ in placed_macros)
        check("macros in core", inside, "every macro inside the core")

        # keep-outs: no cell over a macro or its halo, bar the macros themselves
        halo = number(settings, "MACRO_HALO")
        intruders = []
        for name, (master, status, x, y, orient) in components.items():
            if master == macro or master not in sizes:
                continue
            cw, ch = sizes[master]
            for mx, my, _, mname in placed_macros:
                if x + cw > mx - halo + 0.01 and x < mx + width + halo - 0.01 and y + ch > my - halo + 0.01 and y < my + height + halo - 0.01:
                    intruders.append(name)
                    break
        check("macro keep-outs", not intruders, f"{len(intruders)} cells within the {halo} um halo" + (f", first {intruders[0]}" if intruders else ""))

        # fields: the units held at the ends of the data flow and the bus registers stay in them
        expected = [name for name, key in (("west", "FIELD_WEST"), ("east", "FIELD_EAST"), ("bus_entry", "BUS_ENTRY"), ("bus_midway", "BUS_MIDWAY")) if settings.get(key)]
        outside = []
        held = 0
        for name in expected:
            if name not in design["groups"] or design["groups"][name][0] not in design["regions"]:
                outside.append(f"no {name} field")
                continue
            rx1, ry1, rx2, ry2 = design["regions"][design["groups"][name][0]]
            for member in design["groups"][name][1]:
                master, _, x, y, _ = components[member]
                cw, ch = sizes[master]
                held += 1
                if x < rx1 - 0.01 or y < ry1 - 0.01 or x + cw > rx2 + 0.01 or y + ch > ry2 + 0.01:
                    outside.append(f"{member} outside the {name} field")
        check("fields", not outside and held > 0, f"{held} cells held to {', '.join(expected)}, {len(outside)} astray" + (f", first {outside[0]}" if outside else ""))

        # pin sides: hit west, stub east, the rest south; signal layers only
        die = design["die"]
        wrong = []
        for name, (layer, x, y) in design["pins"].items():
            side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
            wanted_side = "west" if name.startswith("hit_") else "east" if name.startswith("stub_") else "south"
            if side != wanted_side or layer not in SIGNAL_LAYERS:
                wrong.append(f"{name} {side} {layer}")
        check("pin sides", not wrong and design["pins"], f"{len(design['pins'])} pins, {len(wrong)} off their edge or layer" + (f", first {wrong[0]}" if wrong else ""))
        south = sorted(x for name, (_, x, _) in design["pins"].items() if name.startswith("reg_"))
        middle = (die[0] + die[2]) / 2
        centred = bool(south) and abs((south[0] + south[-1]) / 2 - middle) <= 0.1 * (die[2] - die[0])
        check("register port", centred, "reg_* pins near the middle of the south edge")

        # routing layers: signals on met1 to met4, supplies on met1, met4 and met5
        signal_layers = set().union(*(routed for _, routed in design["nets"].values())) if design["nets"] else set()
        check("signal layers", signal_layers <= SIGNAL_LAYERS, f"signal wires on {sorted(signal_layers) or 'no layer yet'}")
        check("supply layers", design["supply_layers"] <= SUPPLY_LAYERS and "met5" in design["supply_layers"],
              f"supply wires on {sorted(design['supply_layers'])}")
        top = settings.get("MAX_ROUTING_LAYER")
        check("routing setting", top == "met4", f"MAX_ROUTING_LAYER is {top}")

        # supply feed points of sign-off at both ends of every met5 strap
        straps = power_sources.met5_straps(args.def_file)
        sources = tomllib.loads(Path(args.signoff).read_text()).get("power", {}).get("sources", {})
        unfed = []
        for net, lines in straps.items():
            points = sources.get(net, [])
            for x1, x2, y in lines:
                for end in (min(x1, x2), max(x1, x2)):
                    if not any(p[0] == "met5" and abs(p[2] - y) < 1.0 and abs(p[1] - end) <= 2.0 for p in points):
                        unfed.append(f"{net} strap at y {y:.2f}, end x {end:.2f}")
        stray = [f"{net} {p}" for net, points in sources.items() for p in points
                 if not any(abs(p[2] - y) < 1.0 and min(x1, x2) <= p[1] <= max(x1, x2) for x1, x2, y in straps.get(net, []))]
        check("supply feeds", straps and not unfed and not stray,
              f"{sum(len(v) for v in straps.values())} met5 straps, {len(unfed)} ends without a feed point, {len(stray)} feed points off a strap"
              + (f", first {(unfed + stray)[0]}" if unfed or stray else ""))

        # banned cells of the kit update
        banned = set(cells.banned_cells(library))
        logic = [m for m, *_ in components.values() if m != macro and not cells.PHYSICAL.search(m)]
        share = 100.0 * sum(1 for m in logic if m in banned) / max(len(logic), 1)
        limit = number(settings, "BANNED_SHARE_PCT")
        check("banned share", share < limit, f"{share:.2f}% of {len(logic)} instances, under {limit:.0f}%")

        # scan: every flip-flop is a scan flip-flop, its enable driven
        plain = [n for n, (m, *_) in components.items() if PLAIN_FLOP.match(m)]
        scan = {n for n, (m, *_) in components.items() if SCAN_FLOP.match(m)}
        check("scan flip-flops", not plain and scan, f"{len(scan)} scan flip-flops, {len(plain)} plain ones left")
        enabled = {inst for connections, _ in design["nets"].values() for inst, pin in connections if pin == "SCE" and inst in scan}
        check("scan enables", enabled == scan, f"{len(scan) - len(enabled)} scan flip-flops without an enable")

        # drivers of the slew-limited SRAM pins stand beside them
        reach = number(settings, "DRIVER_MAX_DISTANCE")
        far = []
        counted = 0
        for connections, _ in design["nets"].values():
            loads = [(i, p) for i, p in connections if i in components and components[i][0] == macro and LIMITED_PIN.match(p)]
            if not loads:
                continue
            drivers = [i for i, p in connections if i != "PIN" and i in components and p in ("X", "HI", "LO", "Y", "Q")]
            for inst, pin in loads:
                counted += 1
                master, _, x, y, orient = components[inst]
                px1, py1, px2, py2 = transformed(macro_pins[macro][pin], (x, y), (width, height), orient)
                pin_x, pin_y = (px1 + px2) / 2, (py1 + py2) / 2
                if len(drivers) != 1:
                    far.append(f"{inst}/{pin} has {len(drivers)} drivers")
                    continue
                dmaster, _, dx, dy, _ = components[drivers[0]]
                dw, dh = sizes[dmaster]
                distance = abs(dx + dw / 2 - pin_x) + abs(dy + dh / 2 - pin_y)
                if distance > reach:
                    far.append(f"{inst}/{pin} driven from {distance:.0f} um")
        check("limited pin drivers", counted == 8 * 20 and not far,
              f"{counted} limited SRAM pins, {len(far)} with no driver within {reach:.0f} um" + (f", first {far[0]}" if far else ""))

        # port buffers, once the port stage has put them in
        port_buffers(design, sizes, settings, False, check)
    except (Failed, OSError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1

    return summary()


if __name__ == "__main__":
    sys.exit(main())
