#!/usr/bin/env python3
"""Kasos-TPG floorplan"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cells  # noqa: E402

ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
GRID = 0.005


# prefix of the settings of an earlier outline, which take the place of the current ones where set
OUTLINE_PREFIX = ""


def setting(name):
    value = os.environ.get(OUTLINE_PREFIX + name, os.environ.get(name)) if OUTLINE_PREFIX else os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan: {name} is not set")
    return value


def snap(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def on_grid(value):
    return round(round(value / GRID) * GRID, 3)


def scan_twin(cell):
    """The scan flip-flop that replaces a flip-flop, or None for other cells."""
    match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+_\d+)$", cell)
    return f"{match.group(1)}s{match.group(2)}" if match else None


def read_macro(lef_path, name):
    """Size of the macro and the boxes of its pins, as drawn."""
    text = Path(lef_path).read_text()
    body = re.search(rf"MACRO {name}\b(.*?)END\s+{name}", text, re.S).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for match in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
        rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", match.group(2))
        pins[match.group(1)] = tuple(map(float, rect.groups()))
    return width, height, pins


def pin_side(box, width, height):
    x1, y1, x2, y2 = box
    if x1 <= 0.0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0.0:
        return "south"
    if y2 >= height:
        return "north"
    return None


def clusters(boxes, side, gap=30.0):
    """Split the pin boxes of one side where they lie more than gap apart."""
    along = 1 if side in ("west", "east") else 0
    groups = []
    for box in sorted(boxes, key=lambda b: b[along]):
        if groups and box[along] - groups[-1][-1][along + 2] <= gap:
            groups[-1].append(box)
        else:
            groups.append([box])
    return groups


def placed_box(box, x, y, height, orient):
    """A box of the macro as drawn, in die coordinates for R0 or MX."""
    x1, y1, x2, y2 = box
    if orient == "MX":
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


def edge_rows(core_y, height, grid, offset, tolerance=0.5):
    """Rows whose macro top edge lies within tolerance of offset above a multiple of grid, with that error."""
    rows = []
    for row in range(2000):
        y = core_y + row * ROW_HEIGHT
        error = (y + height - offset) % grid
        error = min(error, grid - error)
        if error <= tolerance:
            rows.append((y, error))
    return rows


def macro_rows(middle, channel, core_y, height, grid, offset, tolerance):
    """The two macro rows around the middle whose channel comes nearest the one asked for."""
    rows = edge_rows(core_y, height, grid, offset, tolerance)
    best = None
    for low, low_error in rows:
        for high, high_error in rows:
            gap = high - low - height
            if gap < channel - 20 or gap > channel + 20:
                continue
            centre = (low + high + height) / 2
            score = abs(gap - channel) + abs(centre - middle)
            if best is None or score < best[0]:
                best = (score, low, low_error, high, high_error)
    return best[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", default="",
                        help="prefix of the settings of an earlier outline (such as RELEASE_2_0_), to plan that outline again")
    args = parser.parse_args()
    global OUTLINE_PREFIX
    OUTLINE_PREFIX = args.outline

    macro = setting("SRAM")
    utilization = float(setting("CORE_UTILIZATION")) / 100.0
    aspect = float(setting("CORE_ASPECT"))
    margin = float(setting("CORE_MARGIN"))
    channel = float(setting("MACRO_CHANNEL"))
    side_channel = float(setting("MACRO_SIDE_CHANNEL"))
    west_field = float(setting("MACRO_WEST_FIELD"))
    halo = float(setting("MACRO_HALO"))
    edge_grid = float(setting("MACRO_EDGE_GRID"))
    edge_offset = float(setting("MACRO_EDGE_OFFSET"))
    edge_tolerance = float(setting("MACRO_EDGE_TOLERANCE"))
    keepout_depth = float(setting("DRIVER_KEEPOUT_DEPTH"))
    bus_width = float(setting("BUS_REGION_WIDTH"))
    field_density = float(setting("FIELD_DENSITY"))
    south_strip = float(setting("MACRO_SOUTH_STRIP"))
    south_margin = float(setting("SOUTH_FIELD_MARGIN"))
    south_gap = float(setting("SOUTH_FIELD_GAP"))

    # measure the cell area with scan, and the macro area
    library = cells.read_liberty(args.lib)
    instances = cells.read_verilog_instances(args.netlist)

    def unit_area(name, cell):
        twin = scan_twin(cell)
        if twin and twin not in library:
            sys.exit(f"floorplan: {cell} has no scan twin in the library")
        return library[twin or cell][0]

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    macro_count = 0
    for name, cell in instances:
        area = library[cell][0]
        if cell == macro:
            macro_area += area
            macro_count += 1
            continue
        scan_area += unit_area(name, cell) - area
        cell_area += area
    print(f"floorplan: cells {cell_area:.0f} um2, scan adds {scan_area:.0f} um2, {macro_count} macros {macro_area:.0f} um2")
    if macro_count != 8:
        sys.exit(f"floorplan: expected 8 macros of {macro}, found {macro_count}")

    # size the core for the starting utilization, long side west to east
    fixed = setting("CORE_SIZE").split() if os.environ.get(OUTLINE_PREFIX + "CORE_SIZE", os.environ.get("CORE_SIZE")) else []
    if fixed:
        core_w, core_h = map(float, fixed)
        print(f"floorplan: fixed core {core_w} x {core_h} um")
    else:
        core_area = (cell_area + scan_area + macro_area) / utilization
        core_h = math.sqrt(core_area / aspect)
        core_w = core_h * aspect
    core_w = snap(core_w, SITE_WIDTH)
    core_h = snap(core_h, ROW_HEIGHT)
    core_x = snap(margin, SITE_WIDTH)
    core_y = snap(margin, ROW_HEIGHT)
    die_w = on_grid(core_x * 2 + core_w)
    die_h = on_grid(core_y * 2 + core_h)
    start = 100.0 * (cell_area + scan_area + macro_area) / (core_w * core_h)
    print(f"floorplan: core {core_w:.2f} x {core_h:.2f} um ({core_w / core_h:.2f}:1), die {die_w} x {die_h} um, starting utilization {start:.1f}%")

    # two rows of four, read edges on the central channel
    width, height, pins = read_macro(args.macro_lef, macro)
    field_w = 4 * width + 3 * side_channel
    if west_field + field_w > core_w:
        sys.exit(f"floorplan: the macro field ({west_field + field_w:.0f} um with the west field) is wider than the core")
    middle = core_y + south_strip + height + channel / 2
    low_y, low_error, high_y, high_error = macro_rows(middle, channel, core_y, height, edge_grid, edge_offset, edge_tolerance)
    print(f"floorplan: macro top edges {low_error:.2f} and {high_error:.2f} um off the {edge_grid} um grid plus {edge_offset}; central channel {high_y - low_y - height:.2f} um")
    slots = []
    for y, orient in ((low_y, "R0"), (high_y, "MX")):
        x = snap_up(core_x + west_field, SITE_WIDTH, core_x)
        for column in range(4):
            slots.append((on_grid(x), on_grid(y), orient))
            x = snap_up(x + width + side_channel, SITE_WIDTH, core_x)

    # keep sites free beside the slew-limited pins, on the side channels and write-edge strips
    limited = [name for name in pins if re.match(r"(addr0|addr1|wmask0)\[", name)]
    keepouts = []
    for x, y, orient in slots:
        groups = {}
        for name in limited:
            side = pin_side(pins[name], width, height)
            box = placed_box(pins[name], x, y, height, orient)
            if orient == "MX" and side in ("north", "south"):
                side = "south" if side == "north" else "north"
            groups.setdefault(side, []).append(box)
        for side, boxes in sorted(groups.items()):
            for cluster in clusters(boxes, side):
                low = min(b[0] for b in cluster), min(b[1] for b in cluster)
                high = max(b[2] for b in cluster), max(b[3] for b in cluster)
                reach = 3 * ROW_HEIGHT
                if side == "west":
                    box = (x - halo - keepout_depth, low[1] - reach, x - halo, high[1] + reach)
                elif side == "east":
                    box = (x + width + halo, low[1] - reach, x + width + halo + keepout_depth, high[1] + reach)
                elif side == "south":
                    box = (low[0] - reach, y - halo - keepout_depth, high[0] + reach, y - halo)
                else:
                    box = (low[0] - reach, y + height + halo, high[0] + reach, y + height + halo + keepout_depth)
                keepouts.append(tuple(on_grid(v) for v in box))
    print(f"floorplan: {len(keepouts)} driver keep-outs beside {len(limited)} limited pins of each macro")

    # fields west and east of the macros, bus registers at the channel's mouth and midway
    field_x1 = slots[0][0] - halo - keepout_depth - side_channel / 2
    field_x2 = slots[3][0] + width + halo + keepout_depth + side_channel / 2
    channel_y1 = low_y + height + halo
    channel_y2 = high_y - halo
    # The midway registers start at the side channel between the second and
    # third columns and reach east. Each macro's read port pins end at its
    # east corner, so a field centred on the side channel crowded the second
    # column's vote loops.
    midway = slots[1][0] + width + halo
    def field_rows(x1, x2, units):
        """Rows of a field, centred on the channel, tall enough for its units at the field density."""
        area = sum(unit_area(name, cell) for name, cell in instances if name.startswith(tuple(units.split())))
        field_h = min(core_h, area / (field_density * (x2 - x1)))
        bottom = max(core_y, min(channel_middle - field_h / 2, core_y + core_h - field_h))
        return (x1, bottom, x2, bottom + field_h)

    channel_middle = (low_y + height + high_y) / 2
    fields = [
        ("west", field_rows(core_x, field_x1, setting("FIELD_WEST")), setting("FIELD_WEST")),
        ("east", field_rows(field_x2, core_x + core_w, setting("FIELD_EAST")), setting("FIELD_EAST")),
        ("bus_entry", (field_x1, channel_y1, slots[0][0] + bus_width, channel_y2), setting("BUS_ENTRY")),
        ("bus_midway", (midway, channel_y1, midway + bus_width, channel_y2), setting("BUS_MIDWAY")),
    ]
    fields = [field for field in fields if field[2].strip()]
    # the south field under the two east columns of the lower row, from the
    # core's south edge to a gap below the macros, reaching past the field's
    # east edge by the margin
    south_field = (slots[2][0] - south_margin, core_y + 0.12, slots[3][0] + width + south_margin, low_y - south_gap)
    print(f"floorplan: south field {south_field[2] - south_field[0]:.0f} x {south_field[3] - south_field[1]:.0f} um")
    for name, box, units in fields:
        print(f"floorplan: {name} field {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f} um for {units}")

    # write the plan for the layout tool
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        "# Kasos-TPG floorplan plan",
        f"set die_area {{0 0 {die_w} {die_h}}}",
        f"set core_area {{{on_grid(core_x)} {on_grid(core_y)} {on_grid(core_x + core_w)} {on_grid(core_y + core_h)}}}",
        f"set channel_middle {on_grid(channel_middle)}",
        f"set south_field {{{' '.join(str(on_grid(v)) for v in south_field)}}}",
        "set macro_slots {",
        *[f"  {{{x} {y} {orient}}}" for x, y, orient in slots],
        "}",
        "set driver_keepouts {",
        *[f"  {{{' '.join(str(v) for v in box)}}}" for box in keepouts],
        "}",
        "set unit_fields {",
        *[f"  {{{name} {{{' '.join(str(on_grid(v)) for v in box)}}} {{{units}}}}}" for name, box, units in fields],
        "}",
    ]
    out.write_text("\n".join(lines) + "\n")
    print(f"floorplan: plan written to {out}")


if __name__ == "__main__":
    main()
