#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_by_part.py
# Power of one level by unit and class
# ----------------------------------------------------------------------

import argparse
import csv
import json
import math
import re
import sys
import tomllib
import traceback
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from netlist_sim import instances as netlist_instances  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = ["clock tree", "registers", "clock gates", "logic", "hold buffers", "repair buffers", "macros",
           "physical"]
HEADS = ["clock_tree", "registers", "clock_gates", "logic", "hold_buf", "repair_buf", "macros", "physical"]

# Exit codes: a figure disagrees, or the input cannot be read
MISSED = 1
CANNOT_RUN = 2

# Agreement of the table's sum with the figure it is compared with
TOLERANCE_MW = 0.001
TOLERANCE_SHARE = 1e-5

# ----------------------------------------------------------------------
# Cell and instance names
# ----------------------------------------------------------------------

KIT = "_ASAP7_75t_"
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)")
REGISTER_CELLS = re.compile(r"(DFF|SDF|DHL|DLL)")
GATE_CELLS = re.compile(r"ICG")
BUFFER_CELLS = re.compile(r"(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Cells that the layout flow adds, by instance name: class, origin, name.
# The clock tree holds the tree builder's buffers, the taps, trunks,
# spines and area roots of flow/clock_taps.tcl and each level's cts.tcl,
# the banks' clock chains and the delay buffers of the shift mode's tree.
INSERTED = [
    ("clock tree", "tree builder", re.compile(r"clkbuf_\w+")),
    ("clock tree", "crossing taps", re.compile(r"crossing_tap_\d+_\d+")),
    ("clock tree", "trunks, spines and roots", re.compile(r"trunk_[\w$]+|clk_(fast|half|quarter)_\w+|[\w$]+_root")),
    ("clock tree", "bank clock chains", re.compile(r"\w+_clock(_extra)?_\d+")),
    ("clock tree", "shift delay buffers", re.compile(r"scan_clk_delay\d*")),
    ("clock tree", "gate balance buffers", re.compile(r"\w+_balance")),
    ("hold buffers", "hold repair", re.compile(r"hold\d+")),
    ("repair buffers", "port buffers", re.compile(r"(input|output)\d+")),
    ("repair buffers", "slew and load repair", re.compile(r"load_slew\d+")),
    ("repair buffers", "setup repair", re.compile(r"rebuffer\d+")),
]
LOCKUP = re.compile(r"scan_lockup_\d+_\d+")

# Logic that synthesis leaves unnamed, and gates that setup repair remapped
# from it. Neither name tells the unit.
UNNAMED = re.compile(r"_\d+_|remap\d+")

# Clock gates that synthesis inferred, named by no unit either. Each goes to
# the unit of the registers behind it, through the tree below it.
INFERRED_GATE = re.compile(r"clockgate\$_\d+")

# Registers of the level's own module, which keep their RTL names
OWN_REGISTER = re.compile(r"[^.]+\$_\w+")

# The cell inside a clock buffer or clock mux wrapper of the RTL
CLOCK_WRAPPER = re.compile(r".+\.u_cell")
UNIT_PART = re.compile(r"u_\w+")

INSERTED_ROW = "(inserted)"
UNNAMED_ROW = "(unnamed logic)"


class CannotRun(Exception):
    pass


def own_row(level):
    return f"({level})"


def unit_of(name, depth):
    parts = name.split(".")
    kept = [parts[0]]
    for part in parts[1:depth]:
        if not UNIT_PART.fullmatch(part):
            break
        kept.append(part)
    return ".".join(kept)


def classify(name, cell, level, depth):
    """Row, class and origin of one instance; the row is None for unnamed logic."""
    if KIT not in cell:
        return unit_of(name, depth), "macros", None
    if PHYSICAL_CELLS.match(cell):
        return INSERTED_ROW, "physical", "taps, fill and decaps"
    if "." in name:
        unit = unit_of(name, depth)
        if REGISTER_CELLS.match(cell):
            return unit, "registers", None
        if GATE_CELLS.match(cell):
            return unit, "clock gates", None
        if CLOCK_WRAPPER.fullmatch(name) and re.match(r"(BUF|AO22)", cell):
            return unit, "clock tree", None
        return unit, "logic", None
    if UNNAMED.fullmatch(name):
        return None, "logic", None
    if INFERRED_GATE.fullmatch(name) and GATE_CELLS.match(cell):
        return None, "clock gates", None
    for kind, origin, pattern in INSERTED:
        if pattern.fullmatch(name):
            if not BUFFER_CELLS.match(cell):
                raise CannotRun(f"{name} is named as a {kind} cell, but is a {cell}")
            return INSERTED_ROW, kind, origin
    if LOCKUP.fullmatch(name) and REGISTER_CELLS.match(cell):
        return INSERTED_ROW, "registers", "scan lockup latches"
    if OWN_REGISTER.fullmatch(name) and REGISTER_CELLS.match(cell):
        return own_row(level), "registers", None
    raise CannotRun(f"cannot class instance {name} ({cell}): neither a unit's, the level's own "
                    f"registers nor a name that the flow gives")


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing table {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            raise CannotRun(f"{path}: header {' '.join(header)!r}, expected the columns "
                            f"{' '.join(COLUMNS)}" + (f" (missing {' '.join(missing)})" if missing else ""))
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise CannotRun(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}: "
                                f"{line.strip()[:120]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CannotRun(f"{path} line {number}: a power that is not a number: {line.strip()[:120]!r}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise CannotRun(f"{path} line {number}: a power that is negative or not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise CannotRun(f"{path} line {number}: internal, switching and leakage do not add up to "
                                f"total_w")
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    names = Counter(name for name, _, _ in rows)
    doubled = [name for name, count in names.items() if count > 1]
    if doubled:
        raise CannotRun(f"{path} lists {doubled[0]} {names[doubled[0]]} times")
    return rows


def read_json(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise CannotRun(f"{path} gives no figure {name}")
    return float(value)


def signoff_run(report):
    """The sign-off's own words on the run that its power came from."""
    checks = report.get("checks", [])
    checks = checks.items() if isinstance(checks, dict) else checks
    for name, check in checks:
        if name == "power":
            for item in check.get("items", []):
                match = re.search(r"on the run (.+)$", item.get("text", "")) if item.get("name") == "total" else None
                if match:
                    return f"sign-off, {match.group(1)}"
    return "sign-off"


def block_power(path):
    """A hardened block's power: a sign-off report's power_mw, or this script's own summary."""
    data = read_json(path)
    if "figures" in data:
        return figure(data, "power_mw", path)
    if isinstance(data.get("power_mw"), (int, float)):
        return float(data["power_mw"])
    raise CannotRun(f"{path} gives no power_mw")


def stated_macro_power(config_path):
    """Power that the sign-off configuration states for each instance of a macro, in mW."""
    stated = {}
    pending = [Path(config_path)]
    seen = set()
    while pending:
        path = pending.pop()
        if not path.is_absolute():
            path = ROOT / path
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise CannotRun(f"missing configuration {path}")
        try:
            config = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            raise CannotRun(f"{path}: {error}")
        included = config.get("include", [])
        pending += [Path(item) for item in ([included] if isinstance(included, str) else included)]
        for cell, value in config.get("power", {}).get("macro_mw", {}).items():
            stated[cell] = float(value)
    return stated


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing netlist {path}")
    text = path.read_text()
    ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports |= {name.strip() for name in match.group(1).split(",")}
    cells = {}
    for master, name, pins, _, _ in netlist_instances(text):
        cells[name] = (master, pins)
    if not cells:
        raise CannotRun(f"no instance found in {path}")
    return cells, ports


# ----------------------------------------------------------------------
# Unnamed logic by the unit it feeds
# ----------------------------------------------------------------------

def attribute(rows, netlist, level):
    """Unit of each unnamed logic cell: the most common unit among the loads of
    its outputs, looked through further unnamed logic and flow buffers."""
    cells, ports = netlist
    own = own_row(level)
    placed = {name: (row, kind) for name, _, _, row, kind, _ in rows}
    for name in cells:
        if name not in placed:
            raise CannotRun(f"netlist instance {name} is not in the table, so the netlist is not this layout's")

    outputs = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if KIT in master and pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                loads[net].append(name)

    def walked(name):
        row, kind = placed[name]
        return row is None or (row == INSERTED_ROW and kind in ("hold buffers", "repair buffers", "clock tree"))

    # Loads on a macro's pins count as the level's own, like output ports,
    # so that glue logic between units does not join a block's row
    def endpoint(name):
        row, kind = placed[name]
        if row == INSERTED_ROW or kind == "clock tree":
            return None
        return own if kind == "macros" else row

    found = {}
    for start in cells:
        if placed[start][0] is not None or start in found:
            continue
        opened = set()
        stack = [(start, False)]
        while stack:
            name, ready = stack.pop()
            if name in found:
                continue
            if not ready:
                opened.add(name)
                stack.append((name, True))
                for net in outputs[name]:
                    for load in loads[net]:
                        if walked(load) and load not in found and load not in opened:
                            stack.append((load, False))
                continue
            votes = Counter()
            for net in outputs[name]:
                if re.sub(r"\[\d+\]$", "", net) in ports:
                    votes[own] += 1
                for load in loads[net]:
                    unit = found.get(load) if walked(load) else endpoint(load)
                    if unit:
                        votes[unit] += 1
            found[name] = max(votes, key=lambda unit: (votes[unit], unit)) if votes else own
    return found


# ----------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------

def group(table, level, depth, netlist):
    rows = [(name, cell, total, *classify(name, cell, level, depth)) for name, cell, total in table]
    attributed = attribute(rows, netlist, level) if netlist else {}
    unnamed = [0, 0.0]
    power = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(Counter)
    origins = defaultdict(lambda: [0, 0.0])
    macros = []
    for name, cell, total, row, kind, origin in rows:
        if origin:
            origins[(kind, origin)][0] += 1
            origins[(kind, origin)][1] += 1e3 * total
        if row is None:
            unnamed[0] += 1
            unnamed[1] += total
            row = attributed.get(name, UNNAMED_ROW)
            if row == UNNAMED_ROW and netlist:
                raise CannotRun(f"{name} is not in the netlist")
        power[row][kind] += 1e3 * total
        counts[row][kind] += 1
        if kind == "macros":
            macros.append((name, cell, row, 1e3 * total))
    return power, counts, macros, unnamed, origins


def row_order(power, level):
    named = sorted((row for row in power if not row.startswith("(")), key=lambda row: -sum(power[row].values()))
    return named + [row for row in (own_row(level), UNNAMED_ROW, INSERTED_ROW) if row in power]


def format_table(headers, rows, left=1):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(value).ljust(width) if index < left else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def agree(value, reference):
    return abs(value - reference) <= TOLERANCE_MW + TOLERANCE_SHARE * abs(reference)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="power of one level by unit and class")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", help="what the table was computed on, for the title")
    parser.add_argument("--table", required=True, help="per-instance power table (instances.tsv)")
    parser.add_argument("--signoff-report", help="the sign-off run's report.json, whose power_mw is compared")
    parser.add_argument("--session", help="session.json of the project's own power run, whose total is compared")
    parser.add_argument("--config", help="the level's sign-off configuration, for the power it states per macro")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FILE",
                        help="power of each copy of a hardened block, from its report.json or summary")
    parser.add_argument("--netlist", help="the layout's netlist, to give unnamed logic the unit it feeds")
    parser.add_argument("--reference", help="a second table of the same layout to compare with")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--depth", type=int, default=1, help="levels of instance names that make a unit")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--json", help="summary with the composed power, for the level above")
    args = parser.parse_args()
    name = f"power_by_part {args.level}"

    if bool(args.signoff_report) == bool(args.session):
        raise CannotRun("give exactly one of --signoff-report and --session")
    table = read_table(args.table)
    netlist = read_netlist(args.netlist) if args.netlist else None
    power, counts, macros, unnamed, origins = group(table, args.level, args.depth, netlist)
    table_mw = sum(1e3 * total for _, _, total in table)
    if table_mw <= 0:
        raise CannotRun(f"{args.table} adds up to no power")

    stated = stated_macro_power(args.config) if args.config else {}
    blocks = {}
    for item in args.block:
        if "=" not in item:
            raise CannotRun(f"--block takes CELL=FILE, not {item}")
        cell, path = item.split("=", 1)
        blocks[cell] = block_power(path)

    # ------------------------------------------------------------------
    # Macros: their Liberty, the power stated for them, blocks' own runs
    # ------------------------------------------------------------------
    table_power = {row: dict(values) for row, values in power.items()}
    additions = defaultdict(lambda: [0, 0.0, ""])
    for instance, cell, row, liberty_mw in macros:
        if cell in stated:
            added, source = stated[cell], f"stated in {args.config}"
        elif cell in blocks:
            added, source = blocks[cell], "of its own run"
        elif liberty_mw > 0:
            continue
        else:
            raise CannotRun(f"macro {instance} ({cell}) has no power in the table, and none is stated or given "
                            f"with --block")
        power[row]["macros"] += added
        additions[cell][0] += 1
        additions[cell][1] += added
        additions[cell][2] = source

    # ------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------
    order = row_order(power, args.level)
    total = defaultdict(float)
    body = []
    csv_rows = []
    for row in order:
        cells = sum(counts[row].values())
        values = [power[row][kind] for kind in CLASSES]
        for kind, value in zip(CLASSES, values):
            total[kind] += value
        body.append([row, cells, counts[row]["registers"]] + [f"{value:.3f}" for value in values]
                    + [f"{sum(values):.3f}"])
        csv_rows.append([row, cells, counts[row]["registers"]] + [f"{value:.6f}" for value in values]
                        + [f"{sum(values):.6f}"])
    composed = sum(total.values())
    all_cells = sum(sum(counts[row].values()) for row in order)
    all_registers = sum(counts[row]["registers"] for row in order)
    body.append(["total", all_cells, all_registers] + [f"{total[kind]:.3f}" for kind in CLASSES]
                + [f"{composed:.3f}"])
    csv_rows.append(["total", all_cells, all_registers] + [f"{total[kind]:.6f}" for kind in CLASSES]
                    + [f"{composed:.6f}"])

    if args.signoff_report:
        report = read_json(args.signoff_report)
        run = args.run or signoff_run(report)
    else:
        session = read_json(args.session)
        run = args.run or f"the project's own, test={session['case']}, mode func, corner TT"

    lines = [f"Power of {args.level} by unit and class", ""]
    lines += [f"{'run':10s} {run}",
              f"{'table':10s} {args.table} ({len(table)} instances, {table_mw:.3f} mW)"]
    failures = []
    if args.session:
        lines.append(f"{'activity':10s} simulated in {session['simulation_s']:.0f} s, dump of "
                     f"{session['vcd_mb']:.0f} MB, power session {session['power_s']:.0f} s; "
                     f"clk_fast at {session['clock_period_ns']:.4f} ns")
        lines.append(f"{'pins':10s} {session['pins']}, {session['pins_from_dump']} from the dump and "
                     f"{session['pins_from_clock']} from a running clock")
    lines += ["",
              "Figures are in mW. A unit is the first level of instance names under the level"
              + (f" ({args.depth} levels)" if args.depth > 1 else "") + ". The level's",
              "own registers stand under its name in parentheses, and cells that the layout flow",
              "adds under (inserted). Macros carry their Liberty power and the power stated or run",
              "for them. Counts are of instances and of registers among them."]
    if netlist:
        lines.append(f"Logic that synthesis and setup repair leave unnamed ({unnamed[0]} cells, "
                     f"{1e3 * unnamed[1]:.3f} mW) stands under")
        lines.append("the unit that most of its loads belong to, through the netlist.")
    elif unnamed[0]:
        lines.append(f"Unnamed logic ({unnamed[0]} cells, {1e3 * unnamed[1]:.3f} mW) stands apart, as no netlist "
                     f"was given.")
    lines.append("")
    lines += format_table(["unit", "cells", "regs"] + HEADS + ["total"], body)

    inserted = [[origin, kind, count, f"{value:.3f}"]
                for (kind, origin), (count, value) in sorted(origins.items(),
                                                            key=lambda item: (CLASSES.index(item[0][0]), item[0][1]))]
    lines += ["", "The cells that the layout flow adds are listed below by their origin.", ""]
    lines += format_table(["origin", "class", "cells", "mW"], inserted, left=2)

    # ------------------------------------------------------------------
    # Composition and comparison
    # ------------------------------------------------------------------
    lines += ["", "The total is composed as follows.", ""]
    composition = [["cells and macros in the table", f"{table_mw:.3f}"]]
    for cell, (copies, added, source) in sorted(additions.items()):
        composition.append([f"{cell}, {copies} x {added / copies:.3f} mW {source}", f"{added:.3f}"])
    composition.append(["total", f"{composed:.3f}"])

    if args.signoff_report:
        signed = figure(report, "power_mw", args.signoff_report)
        macro_signed = figure(report, "macro_power_mw", args.signoff_report)
        composition.append([f"power_mw of the sign-off, difference {composed - signed:+.3f}", f"{signed:.3f}"])
        composition.append([f"macro_power_mw of the sign-off, macros column {total['macros']:.3f}, difference "
                            f"{total['macros'] - macro_signed:+.3f}", f"{macro_signed:.3f}"])
        if not agree(composed, signed):
            failures.append(f"composed {composed:.4f} mW against power_mw {signed:.4f} mW")
        if not agree(total["macros"], macro_signed):
            failures.append(f"macros {total['macros']:.4f} mW against macro_power_mw {macro_signed:.4f} mW")
    else:
        session_mw = float(session["total_mw"])
        composition.append([f"total of the power session, table difference {table_mw - session_mw:+.3f}",
                            f"{session_mw:.3f}"])
        if not agree(table_mw, session_mw):
            failures.append(f"table {table_mw:.4f} mW against the session's total {session_mw:.4f} mW")
    lines += format_table(["item", "mW"], composition)

    if args.reference:
        reference = read_table(args.reference)
        other = group(reference, args.level, args.depth, netlist)[0]
        reference_mw = sum(1e3 * value for _, _, value in reference)
        lines += ["", f"Against the {args.reference_name} ({args.reference}), table against table, macros by their",
                  "Liberty alone:", ""]
        compared = []
        for row in order + [row for row in row_order(other, args.level) if row not in power]:
            mine = sum(table_power.get(row, {}).values())
            theirs = sum(other[row].values())
            share = f"{100 * (mine - theirs) / theirs:+.1f}" if theirs > 0 else "-"
            compared.append([row, f"{mine:.3f}", f"{theirs:.3f}", f"{mine - theirs:+.3f}", share])
        for kind, head in zip(CLASSES, HEADS):
            mine = sum(values.get(kind, 0.0) for values in table_power.values())
            theirs = sum(other[row][kind] for row in other)
            share = f"{100 * (mine - theirs) / theirs:+.1f}" if theirs > 0 else "-"
            compared.append([f"class {head}", f"{mine:.3f}", f"{theirs:.3f}", f"{mine - theirs:+.3f}", share])
        share = 100 * (table_mw - reference_mw) / reference_mw
        compared.append(["table", f"{table_mw:.3f}", f"{reference_mw:.3f}", f"{table_mw - reference_mw:+.3f}",
                         f"{share:+.1f}"])
        lines += format_table(["unit or class", "this_mW", "ref_mW", "diff_mW", "diff_%"], compared)

    lines.append("")
    if failures:
        lines += [f"FAIL  {item}" for item in failures]
        lines.append(f"{name}: FAIL ({failures[0]})")
    else:
        lines.append(f"{name}: PASS ({composed:.3f} mW in {len(order)} rows, every instance classed)")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["unit", "cells", "registers_count"] + [f"{head}_mw" for head in HEADS] + ["total_mw"])
        writer.writerows(csv_rows)
    if args.json:
        Path(args.json).write_text(json.dumps({"level": args.level, "run": run, "power_mw": composed,
                                               "table_mw": table_mw,
                                               "units": {row: sum(power[row].values()) for row in order}},
                                              indent=2) + "\n")
    print("\n".join(lines))
    print(f"written to {out} and {args.csv}")
    return MISSED if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"power_by_part.py: cannot run: {problem}", file=sys.stderr)
        sys.exit(CANNOT_RUN)
    except Exception:
        traceback.print_exc()
        sys.exit(CANNOT_RUN)
