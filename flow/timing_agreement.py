#!/usr/bin/env python3
"""Kasos-TPG stage timing against sign-off"""

import argparse
import sys
from pathlib import Path

FLOW_COLUMNS = ["mode", "corner", "side", "role", "slack_ns", "endpoint", "startpoint"]
CHECKED = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def read_flow(path):
    """{(mode, corner, side): [(endpoint, startpoint, slack)]} of the stage session's path list."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != FLOW_COLUMNS:
        raise Unreadable(f"{path}: no header {' '.join(FLOW_COLUMNS)}")
    sets = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(FLOW_COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {len(FLOW_COLUMNS)}")
        mode, corner, side, role, slack, endpoint, startpoint = fields
        if side not in CHECKED:
            raise Unreadable(f"{path}:{number}: side {side}")
        if role != CHECKED[side]:
            continue
        try:
            value = float(slack)
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack {slack}")
        sets.setdefault((mode, corner, side), []).append((endpoint, startpoint, value))
    for mode in {key[0] for key in sets}:
        for side in CHECKED:
            if not any(key[0] == mode and key[2] == side for key in sets):
                raise Unreadable(f"{path}: no {CHECKED[side]} paths in mode {mode}")
    if not sets:
        raise Unreadable(f"{path}: no setup or hold paths")
    return sets


def read_signoff(path, side):
    """The input ports and the [(endpoint, startpoint, slack)] of one side in sign-off's sta.tsv."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    inputs = set()
    paths = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) > 2 and fields[2] == "input":
            inputs.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise Unreadable(f"{path}:{number}: slack line of {len(fields)} fields")
            if fields[1] != side or fields[2] != CHECKED[side]:
                continue
            try:
                value = float(fields[4])
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {fields[4]}")
            paths.append((fields[5], fields[6], value))
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: ends early")
    if not inputs or not paths:
        raise Unreadable(f"{path}: no input ports or no {CHECKED[side]} paths")
    return inputs, paths


def by_kind(paths, inputs):
    """{kind: {endpoint: (slack, startpoint)}}, the worst path of each endpoint from an input or a register."""
    kinds = {"input": {}, "register": {}}
    for endpoint, startpoint, slack in paths:
        if startpoint in inputs:
            kind = "input"
        elif "/" in startpoint and "/" in endpoint:
            kind = "register"
        else:
            continue
        known = kinds[kind].get(endpoint)
        if known is None or slack < known[0]:
            kinds[kind][endpoint] = (slack, startpoint)
    return kinds


def worst(paths, count):
    return sorted(paths, key=lambda endpoint: paths[endpoint][0])[:count]


def compare(name, flow, signoff, count, limit):
    """Print the slack pairs of the worst paths on either side; return the largest difference in ns, or None."""
    chosen = sorted(set(worst(signoff, count)) | set(worst(flow, count)),
                    key=lambda endpoint: signoff.get(endpoint, flow.get(endpoint))[0])
    if not chosen:
        print(f"{name}: no paths")
        return None
    print(f"{name}: {len(chosen)} paths, the {count} worst at sign-off and in the stage session")
    print(f"  {'sign-off':>9} {'stage':>9} {'diff ps':>8}  endpoint (startpoint)")
    largest = 0.0
    for endpoint in chosen:
        ours = flow.get(endpoint)
        theirs = signoff.get(endpoint)
        if ours is None or theirs is None:
            side = "stage session" if ours is None else "sign-off"
            print(f"  {endpoint}: missing in the {side}")
            return None
        difference = ours[0] - theirs[0]
        largest = max(largest, abs(difference))
        mark = "  <" if abs(difference) > limit else ""
        print(f"  {theirs[0]:9.4f} {ours[0]:9.4f} {difference * 1000:+8.1f}  {endpoint} ({theirs[1]}){mark}")
    print(f"{name}: largest difference {largest * 1000:.1f} ps")
    return largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="path list of the stage session")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder, which holds timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--count", type=int, default=20, help="worst paths of each set on either side")
    parser.add_argument("--limit-ps", type=float, default=10.0, help="largest difference that passes")
    args = parser.parse_args()
    limit = args.limit_ps / 1000

    try:
        flow_sets = read_flow(args.flow)
    except Unreadable as error:
        print(f"timing_agreement: FAIL, cannot read the stage paths: {error}")
        return 1

    failures = []
    summary = []
    for (mode, corner, side), flow_paths in sorted(flow_sets.items()):
        sta = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
        print(f"timing_agreement: {mode} {corner} {CHECKED[side]}, reading {sta}")
        try:
            inputs, signoff_paths = read_signoff(sta, side)
        except Unreadable as error:
            failures.append(f"{mode} {corner} {CHECKED[side]}: cannot read sign-off's paths: {error}")
            continue
        ours = by_kind(flow_paths, inputs)
        theirs = by_kind(signoff_paths, inputs)
        for kind in ("input", "register"):
            name = f"{mode} {corner} {CHECKED[side]}, {kind} paths"
            largest = compare(name, ours[kind], theirs[kind], args.count, limit)
            if largest is None:
                failures.append(f"{name}: cannot be compared")
            else:
                summary.append((name, largest))
                if largest > limit:
                    failures.append(f"{name}: {largest * 1000:.1f} ps apart")

    print("timing_agreement: summary")
    for name, largest in summary:
        print(f"  {largest * 1000:6.1f} ps  {name}")
    if failures:
        for failure in failures:
            print(f"timing_agreement: FAIL, {failure}")
        return 1
    print(f"timing_agreement: PASS, every set within {args.limit_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
