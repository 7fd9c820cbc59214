#!/usr/bin/env python3
"""Kasos-TPG SRAM marks in a timing model"""

import argparse
import os
import re
import sys
from pathlib import Path

PUNCTUATION = "(){}:;,"
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|\s+|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.body = None
        self.end = None
        self.attributes = {}
        self.children = []


def tokenize(text):
    """(kind, value, offset) of the words, strings and punctuation, without comments and blanks."""
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        value = match.group(0)
        if value.startswith("/*") or value.startswith("\\") or value.isspace():
            pass
        elif value in PUNCTUATION:
            tokens.append(("punct", value, position))
        elif value.startswith('"'):
            tokens.append(("string", value[1:-1], position))
        else:
            tokens.append(("word", value, position))
        position = match.end()
    return tokens


def parse(text):
    """The top-level groups of a Liberty text, each with its children and offsets."""
    tokens = tokenize(text)
    index = 0

    def where(at):
        offset = tokens[at][2] if at < len(tokens) else len(text)
        return f"line {text.count(chr(10), 0, offset) + 1}"

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value or tokens[index][0] != "punct":
            found = tokens[index][1] if index < len(tokens) else "the end"
            raise LibertyError(f"{where(index)}: expected '{value}', found {found!r}")
        index += 1

    def statements(parent):
        nonlocal index
        while index < len(tokens):
            kind, name, offset = tokens[index]
            if kind == "punct" and name == "}":
                return
            if kind != "word":
                raise LibertyError(f"{where(index)}: expected a name, found {name!r}")
            index += 1
            if index < len(tokens) and tokens[index][1] == ":":
                index += 1
                values = []
                while index < len(tokens) and tokens[index][0] != "punct":
                    values.append(tokens[index][1])
                    index += 1
                if not values:
                    raise LibertyError(f"{where(index)}: attribute {name} has no value")
                expect(";")
                parent.attributes[name] = " ".join(values)
                continue
            expect("(")
            args = []
            while index < len(tokens) and tokens[index][1] != ")":
                if tokens[index][0] == "punct" and tokens[index][1] != ",":
                    raise LibertyError(f"{where(index)}: unexpected {tokens[index][1]!r} in the arguments of {name}")
                if tokens[index][0] != "punct":
                    args.append(tokens[index][1])
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index][1] == "{":
                group = Group(name, args, offset)
                group.body = tokens[index][2] + 1
                index += 1
                statements(group)
                if index >= len(tokens):
                    raise LibertyError(f"group {name}({', '.join(args)}) is not closed")
                group.end = tokens[index][2]
                expect("}")
                parent.children.append(group)
            else:
                expect(";")

    root = Group("root", [], 0)
    statements(root)
    if index != len(tokens):
        raise LibertyError(f"{where(index)}: '}}' without a group")
    return root


def read_paths(path):
    """The path counts that flow/handoff.tcl wrote: header fields and {port: (direction, count)}."""
    fields = {}
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key in ("design", "corner") and len(words) == 2:
            fields[key] = words[1]
        elif key == "macro" and len(words) == 3 and words[2].isdigit():
            fields[key] = (words[1], int(words[2]))
        elif key in ("into_macros", "from_macros") and len(words) == 5 and words[1] == "setup" and words[3] == "hold":
            fields[key] = (words[2], words[4])
        elif key == "port" and len(words) == 4 and words[1] in ("input", "output") and words[3].isdigit():
            if words[2] in ports:
                raise LibertyError(f"{path} line {number}: port {words[2]} twice")
            ports[words[2]] = (words[1], int(words[3]))
        else:
            raise LibertyError(f"{path} line {number}: cannot read {line!r}")
    missing = [key for key in ("design", "corner", "macro", "into_macros", "from_macros") if key not in fields]
    if missing:
        raise LibertyError(f"{path}: no {', '.join(missing)} line")
    if fields["macro"][1] == 0:
        raise LibertyError(f"{path}: no {fields['macro'][0]} macro in the layout")
    if not ports:
        raise LibertyError(f"{path}: no ports")
    return fields, ports


def model_pins(root, design, corner):
    """{pin name: pin group} of the design's cell in a model of one corner."""
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups, expected one")
    library = libraries[0]
    if library.args != [f"{design}_{corner}"]:
        raise LibertyError(f"library {' '.join(library.args)}, expected {design}_{corner}")
    cells = [group for group in library.children if group.kind == "cell" and group.args == [design]]
    if len(cells) != 1:
        raise LibertyError(f"no single cell {design} in library {design}_{corner}")
    pins = {}
    for group in cells[0].children:
        members = [group] if group.kind == "pin" else [child for child in group.children if child.kind == "pin"] if group.kind == "bus" else []
        for pin in members:
            if len(pin.args) != 1 or pin.args[0] in pins:
                raise LibertyError(f"pin group {pin.args} unnamed or twice")
            pins[pin.args[0]] = pin
    if not pins:
        raise LibertyError(f"cell {design} has no pins")
    return pins


def header(fields, marked, script):
    sram, count = fields["macro"]
    into, out = fields["into_macros"], fields["from_macros"]
    lines = [
        f"SRAM estimates, marked by {script} from the path counts of flow/handoff.tcl at {fields['corner']}.",
        f"The kit has a Liberty view of the {count} {sram} macros for TT, 1.8 V, 25 C only,",
        "and the block is timed with it at every corner, so figures that rest on it are estimates.",
    ]
    if marked:
        lines.append(f"The arcs of {len(marked)} pins have paths that start or end at a macro and are marked SRAM estimate:")
        lines.extend(f"  {name}" for name in sorted(marked))
    else:
        lines.append("No port has a timed path that starts or ends at a macro, so no arc of this model rests on that view.")
    lines.append(f"Inside the block the paths into the macros (worst slack {into[0]} ns setup, {into[1]} ns hold)")
    lines.append(f"and out of them ({out[0]} ns setup, {out[1]} ns hold) rest on it.")
    return "/* " + "\n   ".join(lines) + " */\n"


def mark(text, fields, ports, script):
    design, corner = fields["design"], fields["corner"]
    pins = model_pins(parse(text), design, corner)
    unknown = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if unknown or extra:
        raise LibertyError(f"ports without a pin: {unknown[:5]}, pins without a port: {extra[:5]}")
    for name, (direction, _) in ports.items():
        if pins[name].attributes.get("direction") != direction:
            raise LibertyError(f"pin {name} is not an {direction}")

    # comments at each marked pin and its arcs, inserted from the end so that offsets hold
    marked = {name: count for name, (_, count) in ports.items() if count}
    inserts = []
    for name, count in marked.items():
        arcs = [child for child in pins[name].children if child.kind == "timing"]
        if not arcs:
            raise LibertyError(f"pin {name} has {count} paths at a macro but no timing arc")
        inserts.append((pins[name].body, f"\n      /* SRAM estimate: {count} timed paths of this pin start or end at a {fields['macro'][0]} macro */"))
        inserts.extend((arc.body, " /* SRAM estimate */") for arc in arcs)
    for offset, comment in sorted(inserts, reverse=True):
        text = text[:offset] + comment + text[offset:]

    # header after the writer's own first comment line
    first = text.find("\n") + 1 if text.startswith("/*") else 0
    text = text[:first] + header(fields, marked, script) + text[first:]

    # the result must still read as the same model
    if set(model_pins(parse(text), design, corner)) != set(pins):
        raise LibertyError("the marked model lost pins")
    return text, marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="timing model as written")
    parser.add_argument("--paths", required=True, help="path counts of flow/handoff.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    script = "flow/" + Path(__file__).name
    try:
        fields, ports = read_paths(args.paths)
        text, marked = mark(Path(args.lib).read_text(), fields, ports, script)
    except (LibertyError, OSError) as error:
        sys.exit(f"mark_sram_arcs: {args.lib}: {error}")

    # write whole or not at all
    partial = args.out + ".part"
    Path(partial).write_text(text)
    os.replace(partial, args.out)
    print(f"mark_sram_arcs: {fields['corner']}: {len(ports)} pins, {len(marked)} marked as SRAM estimates -> {args.out}")


if __name__ == "__main__":
    main()
