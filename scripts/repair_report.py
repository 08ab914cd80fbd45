#!/usr/bin/env python3
# ----------------------------------------------------------------------
# repair_report.py
# Cells of a netlist counted by the step that added them
# ----------------------------------------------------------------------

import argparse
import re
import sys

CLASSES = [
    ("hold", r"hold\d"),
    ("setup", r"(rebuffer|split|gate_clone|clone|remap)\d"),
    ("slew and load", r"(load_slew|max_cap|max_length|wire|fanout|slew)\d"),
    ("port buffers", r"(input|output)\d"),
    ("clock tree", r"(clkbuf|clkload|cts_|crossing_tap|trunk_|clk_fast_trunk|clk_\w+_spine|\w+_clock_buffer|\w+_root\b|\w+_strip_entry|u_bank_\w+_clock|scan_clk_delay)"),
    ("scan lockup", r"scan_lockup"),
    ("physical", r"(FILLER|TAP|PHY_EDGE|DECAP|FILL)"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")


def classify(name):
    plain = name.lstrip("\\")
    for label, pattern in CLASSES:
        if re.match(pattern, plain):
            return label
    return "logic"


def count(path):
    totals = {label: 0 for label, _ in CLASSES}
    totals["logic"] = 0
    seen = 0
    with open(path) as netlist:
        in_module = False
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            if not in_module:
                continue
            found = INSTANCE.match(line)
            if not found or found.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            totals[classify(found.group(2))] += 1
            seen += 1
    if seen == 0:
        sys.exit(f"repair_report: no instances read from {path}")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LABEL=PATH of each netlist")
    args = parser.parse_args()
    columns = []
    for item in args.netlists:
        if "=" not in item:
            sys.exit(f"repair_report: {item} is not LABEL=PATH")
        label, path = item.split("=", 1)
        columns.append((label, count(path)))
    labels = [label for label, _ in CLASSES] + ["logic"]
    print(f"{'class':<16}" + "".join(f"{label:>18}" for label, _ in columns))
    for row in labels:
        print(f"{row:<16}" + "".join(f"{totals[row]:>18}" for _, totals in columns))
    print(f"{'without physical':<16}" + "".join(
        f"{sum(v for k, v in totals.items() if k != 'physical'):>18}" for _, totals in columns))


if __name__ == "__main__":
    main()
