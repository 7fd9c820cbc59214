#!/usr/bin/env python3
"""Kasos-TPG frozen floorplan of an ECO"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM|LOCKED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Failed(Exception):
    pass


def read_blocks(paths):
    """Names of the LEF macros of class BLOCK."""
    blocks = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", match.group(2), re.M):
                blocks.add(match.group(1))
    return blocks


def statements(lines):
    """Each statement of a section, joined up to its semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Failed(f"statement without its semicolon: {' '.join(text)[:80]}")


def pin_ports(entry):
    """Shapes and placement of every port of a DEF pin, in the order written."""
    parts = re.split(r"\+\s*PORT\b", entry)
    ports = []
    for part in parts[1:] if len(parts) > 1 else parts:
        shapes = []
        for kind, layer, rest in re.findall(r"\+\s*(LAYER|POLYGON)\s+(\S+)((?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*(?:\s*\([^)]*\))+)", part):
            shapes.append((kind, layer, tuple(POINT.findall(rest))))
        shapes += [("VIA", via, tuple(POINT.findall(point))) for via, point in re.findall(r"\+\s*VIA\s+(\S+)(?:\s+MASK\s+\d+)?\s*(\([^)]*\))", part)]
        placement = PLACEMENT.search(part)
        if not shapes or not placement:
            raise Failed(f"pin without a shape or a placement: {entry[:80]}")
        ports.append((tuple(sorted(shapes)), placement.group(2), placement.group(3), placement.group(4)))
    return ports


def read_def(path, blocks):
    """Outline, rows, macro placements and pins of a DEF, in database units."""
    design = {"units": None, "die": None, "rows": set(), "macros": {}, "pins": {}, "components": 0}
    print(f"check_frozen: reading {path}", flush=True)
    with open(path) as stream:
        section = None
        lines = []
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section:
                if line.startswith(f"END {section}"):
                    entries = [s for s in statements(lines) if s.startswith("-")]
                    if section == "COMPONENTS":
                        read_components(entries, blocks, design)
                    else:
                        for entry in entries:
                            name = entry.split()[1].replace("\\", "")
                            design["pins"][name] = pin_ports(entry)
                    section = None
                    lines = []
                else:
                    lines.append(line)
            elif word == "UNITS":
                design["units"] = line.split()[3]
            elif word == "DIEAREA":
                design["die"] = tuple(POINT.findall(" ".join(statements([line]))))
            elif word == "ROW":
                design["rows"].add(" ".join(line.split()))
            elif word in ("COMPONENTS", "PINS"):
                section = word
            elif word in ("SPECIALNETS", "NETS") and design["components"] and design["pins"]:
                break
    if not design["die"] or not design["units"]:
        raise Failed(f"{path} has no DIEAREA or no UNITS")
    if not design["components"] or not design["pins"]:
        raise Failed(f"{path} has no COMPONENTS or no PINS")
    return design


def read_components(entries, blocks, design):
    for entry in entries:
        words = entry.split()
        design["components"] += 1
        if words[2] not in blocks:
            continue
        placement = PLACEMENT.search(entry)
        if not placement:
            raise Failed(f"macro {words[1]} is not placed")
        design["macros"][words[1].replace("\\", "")] = (words[2],) + placement.group(2, 3, 4)


def points(shape):
    return " ".join(f"({x} {y})" for x, y in shape)


def shapes(port):
    return ", ".join(f"{layer} {points(shape)}" for _, layer, shape in port[0])


def describe(place):
    return "missing" if place is None else f"{place[0]} at ({place[1]} {place[2]}) {place[3]}"


def compare(frozen, eco):
    """Every difference of outline, rows, macros and pins."""
    differences = []
    if frozen["units"] != eco["units"]:
        differences.append(f"units {frozen['units']} became {eco['units']}")
    if frozen["die"] != eco["die"]:
        differences.append(f"die area {points(frozen['die'])} became {points(eco['die'])}")
    for row in sorted(frozen["rows"] - eco["rows"]):
        differences.append(f"row changed or removed: {row}")
    for row in sorted(eco["rows"] - frozen["rows"]):
        differences.append(f"row changed or added: {row}")

    for name in sorted(frozen["macros"].keys() | eco["macros"].keys()):
        old, new = frozen["macros"].get(name), eco["macros"].get(name)
        if old != new:
            differences.append(f"macro {name}: {describe(old)} became {describe(new)}")

    for name in sorted(frozen["pins"].keys() | eco["pins"].keys()):
        old, new = frozen["pins"].get(name), eco["pins"].get(name)
        if old is None or new is None:
            differences.append(f"pin {name} {'added' if old is None else 'removed'}")
        elif old != new:
            for index, (old_port, new_port) in enumerate(zip(old, new)):
                if old_port[1:] != new_port[1:]:
                    differences.append(f"pin {name} port {index}: placed at ({old_port[1]} {old_port[2]}) {old_port[3]}, "
                                       f"now ({new_port[1]} {new_port[2]}) {new_port[3]}")
                if old_port[0] != new_port[0]:
                    differences.append(f"pin {name} port {index}: shapes {shapes(old_port)} became {shapes(new_port)}")
            if len(old) != len(new):
                differences.append(f"pin {name}: {len(old)} ports became {len(new)}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF that defines the macros")
    args = parser.parse_args()

    try:
        blocks = read_blocks(args.lef)
        if not blocks:
            raise Failed("no LEF macro of class BLOCK")
        frozen = read_def(args.frozen, blocks)
        eco = read_def(args.eco, blocks)
        if not frozen["macros"]:
            raise Failed(f"no macro of {', '.join(sorted(blocks))} in the frozen layout")
    except (Failed, OSError, IndexError) as error:
        print(f"check_frozen: FAIL, {error}")
        return 1

    # compare outline, macros and pins
    for label, design in (("frozen", frozen), ("ECO", eco)):
        shapes = sum(len(port[0]) for ports in design["pins"].values() for port in ports)
        print(f"check_frozen: {label}: {design['components']} components, {len(design['macros'])} macros, "
              f"{len(design['pins'])} pins with {shapes} shapes, {len(design['rows'])} rows", flush=True)
    differences = compare(frozen, eco)
    for difference in differences:
        print(f"check_frozen: differs: {difference}")
    if differences:
        print(f"check_frozen: FAIL, {len(differences)} differences in outline, rows, macros or pins")
        return 1
    print("check_frozen: PASS, outline, rows, every macro and every pin as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
