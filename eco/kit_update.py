#!/usr/bin/env python3
"""Kasos-TPG kit update"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import cells  # noqa: E402

# wire capacitance factors of the update, by routing layer
CAP_SCALE = {"met1": 1.10, "met2": 1.10, "met3": 1.10, "met4": 1.06, "met5": 1.06}

# layer numbers of the extraction rules: 1 is li1, 2 to 6 are met1 to met5
RULE_LAYERS = {2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}


def ban_cells(text, banned):
    """Liberty text with each banned cell marked dont_use."""
    out = []
    position = 0
    marked = []
    for match in re.finditer(r'^([ \t]*)cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{[^\n]*\n', text, re.M):
        if match.group(2) not in banned:
            continue
        out.append(text[position:match.end()])
        out.append(f"{match.group(1)}    dont_use : true ;\n")
        position = match.end()
        marked.append(match.group(2))
    out.append(text[position:])
    return "".join(out), marked


def scale_rules(text):
    """Extraction rules with the coupling and fringe capacitance of each metal scaled."""
    lines = text.splitlines(keepends=True)
    layer = None
    scaling = False
    scaled = 0
    for index, line in enumerate(lines):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            layer = int(header.group(1))
            scaling = header.group(2) != "RESOVER" and layer in RULE_LAYERS
            continue
        if line.startswith("END DIST"):
            continue
        fields = line.split()
        if scaling and len(fields) == 4 and re.fullmatch(r"[-+.\deE]+", fields[0]):
            factor = CAP_SCALE[RULE_LAYERS[layer]]
            fields[1] = f"{float(fields[1]) * factor:.6g}"
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            lines[index] = " ".join(fields) + "\n"
            scaled += 1
    return "".join(lines), scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="the kit's Liberty file of a corner")
    parser.add_argument("--rules", action="append", required=True, help="the kit's extraction rules of a corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # mark the banned cells dont_use in every corner's Liberty
    banned = set(cells.banned_cells(cells.read_liberty([args.lib[0]])))
    if not banned:
        sys.exit("kit_update: no banned cell found in the library")
    (out / "banned.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    print(f"kit_update: {len(banned)} cells banned")
    for lib in args.lib:
        text, marked = ban_cells(Path(lib).read_text(), banned)
        if set(marked) != banned:
            sys.exit(f"kit_update: {lib} lacks {sorted(banned - set(marked))}")
        (out / Path(lib).name).write_text(text)
        print(f"kit_update: {Path(lib).name} with {len(marked)} cells marked dont_use")

    # raise the wire capacitance of every corner's rules
    for rules in args.rules:
        text, scaled = scale_rules(Path(rules).read_text())
        if scaled == 0:
            sys.exit(f"kit_update: no capacitance table found in {rules}")
        (out / Path(rules).name).write_text(text)
        print(f"kit_update: {Path(rules).name} with {scaled} capacitance rows scaled")


if __name__ == "__main__":
    main()
