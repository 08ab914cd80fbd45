#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_margins.py
# Hold slack drops between repair stages, by class
# ----------------------------------------------------------------------

import argparse
import csv
import json
import math
import sys
from pathlib import Path

CLASSES = ["link_within_gate", "link_between_gates", "functional", "crossing", "boundary"]

# Each step compares the slack that a stage's repair left with what the
# next one sees on the same netlist, before it repairs
STEPS = [
    ("cts", "cts_after", "grt_before"),
    ("grt", "grt_after", "route_before"),
    ("route", "route_after", "signoff"),
    ("route_final", "route_after", "final"),
    ("final_signoff", "final", "signoff"),
]


def plain(name):
    return name.replace("\\", "")


def read_endpoints(path):
    if not path.is_file():
        sys.exit(f"hold_margins: {path} is missing")
    table = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        expected = ["scene", "endpoint", "startpoint", "launch", "capture", "slack_ps"]
        if reader.fieldnames != expected:
            sys.exit(f"hold_margins: {path}: header {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                slack = float(row["slack_ps"])
            except (TypeError, ValueError):
                sys.exit(f"hold_margins: {path}: unreadable slack in {row}")
            mode = "shift" if row["scene"].startswith("shift") else "func"
            corner = "SS" if row["scene"].endswith("slow") else "FF"
            table[(f"{mode} {corner}", plain(row["endpoint"]))] = (plain(row["startpoint"]), row["launch"], row["capture"], slack)
    if not table:
        sys.exit(f"hold_margins: {path} lists no endpoint")
    return table


def read_branches(path):
    chains = json.load(open(path))
    branches = {}
    for chain in chains["chains"]:
        for element in chain["elements"]:
            if element["kind"] == "flop":
                for key in ("branch", "group", "gated"):
                    if key not in element:
                        sys.exit(f"hold_margins: {path}: {element['name']} has no {key}")
                branches[element["name"]] = (element["branch"], element["group"], element["gated"])
    return branches


def cell_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def endpoint_class(endpoint, start, launch, capture, branches):
    end_cell, start_cell = cell_of(endpoint), cell_of(start)
    if end_cell is None or start_cell is None:
        return "boundary"
    if endpoint.endswith("/SI") and end_cell in branches and start_cell in branches:
        same = branches[end_cell][0] == branches[start_cell][0]
        return "link_within_gate" if same else "link_between_gates"
    if launch != capture or end_cell not in branches or start_cell not in branches:
        return "crossing"
    return "functional"


def main():
    parser = argparse.ArgumentParser(description="Worst hold slack drop of each repair stage, by class")
    parser.add_argument("--dir", required=True, help="folder of the endpoint tables")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--steps", nargs="*", default=[step[0] for step in STEPS])
    parser.add_argument("--near", type=float, default=30.0,
                        help="window in ps: the margins take the drops of ends whose earlier slack is under it")
    parser.add_argument("--out", help="table as reStructuredText")
    args = parser.parse_args()

    branches = read_branches(args.chains)
    folder = Path(args.dir)
    rows = []
    for name, before, after in STEPS:
        if name not in args.steps:
            continue
        first = read_endpoints(folder / f"{before}.tsv")
        second = read_endpoints(folder / f"{after}.tsv")
        common = sorted(set(first) & set(second))
        if not common:
            sys.exit(f"hold_margins: {before} and {after} share no endpoint")
        worst = {}
        margins = {"register": 0.0, "pin": 0.0}
        above = math.inf
        for key in common:
            start, launch, capture, slack = first[key]
            drop = slack - second[key][3]
            kind = endpoint_class(key[1], start, launch, capture, branches)
            group = (key[0], kind)
            if slack < args.near:
                side = "pin" if kind == "boundary" else "register"
                margins[side] = max(margins[side], drop)
            else:
                above = min(above, second[key][3])
            entry = worst.setdefault(group, {"count": 0, "drop": -math.inf, "end": "", "near": -math.inf})
            entry["count"] += 1
            if drop > entry["drop"]:
                entry["drop"], entry["end"] = drop, key[1]
            if slack < args.near:
                entry["near"] = max(entry["near"], drop)
        for (mode, kind), entry in sorted(worst.items()):
            rows.append((name, mode, kind, entry["count"], entry["drop"], entry["near"], entry["end"]))
        margin = max(entry["drop"] for entry in worst.values())
        print(f"hold_margins: {name}: {len(common)} endpoints from {before} to {after}, "
              f"worst drop {margin:.2f} ps; under {args.near:g} ps the worst drop is "
              f"{margins['register']:.2f} ps at register ends (margin {math.ceil(margins['register'])} ps) and "
              f"{margins['pin']:.2f} ps at pin ends (margin {math.ceil(margins['pin'])} ps); "
              f"ends above {args.near:g} ps keep at least {above:.2f} ps")

    header = ("stage", "mode", "class", "ends", "worst_drop_ps", f"drop_under_{args.near:g}ps", "worst_end")
    for row in [header] + [(r[0], r[1], r[2], r[3], f"{r[4]:.2f}",
                            "-" if r[5] == -math.inf else f"{r[5]:.2f}", r[6]) for r in rows]:
        print("  ".join(f"{value!s:<{width}}" for value, width in zip(row, (6, 6, 19, 6, 14, 16, 0))))
    if args.out:
        with open(args.out, "w") as out:
            widths = (6, 6, 19, 6, 9, 9)
            rule = "  ".join("=" * w for w in widths)
            out.write(rule + "\n")
            out.write("  ".join(f"{h:<{w}}" for h, w in zip(("Stage", "Mode", "Class", "Ends", "Worst", "Near"),
                                                           widths)).rstrip() + "\n")
            out.write(rule + "\n")
            for r in rows:
                near = "-" if r[5] == -math.inf else f"{r[5]:.1f}"
                values = (r[0], r[1], r[2], str(r[3]), f"{r[4]:.1f}", near)
                out.write("  ".join(f"{v:<{w}}" for v, w in zip(values, widths)).rstrip() + "\n")
            out.write(rule + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
