#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_buffers.py
# Hold repair buffers counted by cell, path and chain
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "hold_buffers.tcl"

# Buffers of the repair are named holdN. The kit's hold cells under other
# names, port buffers that the repair sized, are listed apart.
REPAIR_NAME = r"^hold[0-9]+$"
HOLD_CELLS = "HB*xp67_ASAP7_75t_*"

# Session table, a heading and then one cell a line with the worst hold
# path through its output in each timed scene
CELL_FIELDS = ["name", "master", "origin", "area", "driver", "loads"]
PATH_FIELDS = ["slack", "start", "start_cell", "end", "end_cell", "launch", "capture"]

# Environment that the level's make rules give a layout session
SESSION_ENV = ["FLOW_DIR", "PLAN_TCL", "FLOW_SDC", "SLOW_LIBS", "FAST_LIBS"]

SESSION_SECONDS = 1800

UNCLASSED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


class Unclassed(Exception):
    pass


# ----------------------------------------------------------------------
# Layout session
# ----------------------------------------------------------------------

def run_session(args, table):
    missing = [name for name in SESSION_ENV if not os.environ.get(name)]
    if missing:
        raise CannotRun(f"no layout settings in the environment ({', '.join(missing)}); "
                        "run through make build/LEVEL/reports/hold_buffers.txt")
    if not args.timer:
        raise CannotRun("no timer command given (--timer)")
    database = Path(args.db)
    if not database.is_file():
        raise CannotRun(f"database {database} does not exist")
    if args.spef and not Path(args.spef).is_file():
        raise CannotRun(f"parasitics {args.spef} do not exist")
    env = dict(os.environ)
    env.update({
        "START_DB": str(database),
        "CORNERS": "slow fast",
        "HOLD_TABLE": str(table),
        "HOLD_SPEF": args.spef or "",
        "HOLD_EDIT": args.edit or "",
        "HOLD_NAME_PATTERN": REPAIR_NAME,
        "HOLD_CELL_PATTERN": HOLD_CELLS,
    })
    log = table.with_suffix(".log")
    if table.exists():
        table.unlink()
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(args.timer) + [str(SESSION)], env=env, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the layout session ran past {SESSION_SECONDS} s, see {log}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if status != 0 or errors or not table.is_file():
        detail = errors[0] if errors else text.strip().splitlines()[-1] if text.strip() else "no output"
        raise CannotRun(f"the layout session on {database} failed (exit {status}): {detail}; see {log}")


def read_table(table):
    """Cells as dicts, and the scenes that the session timed."""
    lines = table.read_text().splitlines()
    if not lines:
        raise CannotRun(f"{table} is empty")
    heading = lines[0].split("\t")
    scenes = [field.split(":")[0] for field in heading if field.endswith(":slack")]
    expected = CELL_FIELDS + [f"{scene}:{field}" for scene in scenes for field in PATH_FIELDS] + ["setup_slack"]
    if heading != expected or not scenes:
        raise CannotRun(f"{table}: heading {' '.join(heading)} is not the one the session writes")
    cells = []
    for number, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        if len(row) != len(heading):
            raise CannotRun(f"{table} line {number}: {len(row)} fields where {len(heading)} are written")
        cell = dict(zip(heading, row))
        cell["area"] = float(cell["area"])
        cell["loads"] = int(cell["loads"])
        for field in [f"{scene}:slack" for scene in scenes] + ["setup_slack"]:
            cell[field] = None if cell[field] == "-" else float(cell[field])
        cells.append(cell)
    return cells, scenes


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

def start_kind(cell):
    if cell == "port":
        return "port"
    if cell == "tributary":
        return "partition"
    if cell.startswith("fakeram"):
        return "bank"
    if re.match(r"(DFF|SDF|DHL|DLL|ICG)", cell):
        return "register"
    return None


def end_kind(pin, cell):
    if cell == "port":
        return "port"
    if cell == "tributary":
        return "partition"
    if cell.startswith("fakeram"):
        return "bank"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "scan input" if pin.endswith("/SI") else "register"
    return None


def classify(cell, scenes):
    """Class a cell by the functional path through it with the worst hold slack, or by the shift
    path where no functional one is timed; give the reason where it can't be classed."""
    timed = [scene for scene in scenes if cell[f"{scene}:slack"] is not None]
    if not timed:
        return "no hold check is timed through it"
    functional = [scene for scene in timed if not scene.startswith("shift")]
    chosen = min(functional or timed, key=lambda name: cell[f"{name}:slack"])
    path = {field: cell[f"{chosen}:{field}"] for field in PATH_FIELDS}
    start = start_kind(path["start_cell"])
    end = end_kind(path["end"], path["end_cell"])
    if start is None:
        return f"path starts at {path['start']} ({path['start_cell']}), not a port or register"
    if end is None:
        return f"path ends at {path['end']} ({path['end_cell']}), not a port or register"
    if path["launch"] == "-" or path["capture"] == "-":
        return f"path {path['start']} to {path['end']} has no clock at one end"
    cell["ends"] = f"{start} to {end}"
    cell["clocks"] = f"{path['launch']} to {path['capture']}" if path["launch"] != path["capture"] \
        else f"{path['launch']} alone"
    if not functional:
        cell["clocks"] += " (shift only)"
    cell["scene"] = min(timed, key=lambda name: cell[f"{name}:slack"])
    cell["slack"] = cell[f"{cell['scene']}:slack"]
    return None


def chains(cells):
    """Chains of repair buffers, each from a buffer that no repair buffer drives, first to last.
    Where one buffer drives several, the chain branches and its length is that of its longest
    series."""
    by_name = {cell["name"]: cell for cell in cells if cell["origin"] == "repair"}
    following = defaultdict(list)
    for cell in by_name.values():
        if cell["driver"] in by_name:
            following[cell["driver"]].append(cell["name"])
    found = []
    for cell in by_name.values():
        if cell["driver"] in by_name:
            continue
        members = []
        depth = {cell["name"]: 1}
        waiting = [cell["name"]]
        while waiting:
            name = waiting.pop()
            members.append(by_name[name])
            for follower in following[name]:
                depth[follower] = depth[name] + 1
                waiting.append(follower)
        found.append((members, max(depth.values())))
    placed = sum(len(members) for members, _ in found)
    if placed != len(by_name):
        raise Unclassed(f"{len(by_name) - placed} repair buffers drive each other in a loop")
    return found


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def table(title, heading, rows):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    lines = [title, ""]
    for index, row in enumerate([heading] + rows):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines + [""]


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.1f}" if values else "-"


def grouped(cells, key, series_of, length_of):
    groups = defaultdict(list)
    for cell in cells:
        groups[key(cell)].append(cell)
    rows = []
    for name in sorted(groups, key=lambda group: (-len(groups[group]), str(group))):
        members = groups[name]
        rows.append([name, len(members), len({series_of[cell["name"]] for cell in members}),
                     sum(1 for cell in members if length_of[cell["name"]] > 1),
                     f"{sum(cell['area'] for cell in members):.3f}", median([cell["slack"] for cell in members]),
                     median([cell["setup_slack"] for cell in members])])
    return rows


def report(cells, series, source):
    repaired = [cell for cell in cells if cell["origin"] == "repair"]
    others = [cell for cell in cells if cell["origin"] == "other"]
    series_of = {cell["name"]: index for index, (members, _) in enumerate(series) for cell in members}
    length_of = {cell["name"]: length for members, length in series for cell in members}
    heading = ["", "buffers", "chains", "in_series", "area_um2", "hold_ps", "setup_ps"]
    lines = [f"Hold repair buffers of {source}", "",
             f"{len(repaired)} buffers in {len(series)} chains, {sum(c['area'] for c in repaired):.3f} um2.", "",
             "A buffer is classed by the functional path through it with the least hold slack, or by its",
             "shift path where only shift times it. in_series counts the buffers in chains of two or more,",
             "hold_ps is the median of the least hold slack through each buffer in any mode and corner, and",
             "setup_ps the median of the least functional setup slack through it at the slow corner.", ""]
    lines += table("By cell", heading, grouped(repaired, lambda cell: cell["master"], series_of, length_of))
    lines += table("By path ends", heading, grouped(repaired, lambda cell: cell["ends"], series_of, length_of))
    lines += table("By clocks, launch to capture", heading,
                   grouped(repaired, lambda cell: cell["clocks"], series_of, length_of))
    lines += table("By scene of the least hold slack", heading,
                   grouped(repaired, lambda cell: cell["scene"], series_of, length_of))

    buffers = Counter()
    counts = Counter()
    for members, length in series:
        buffers[length] += len(members)
        counts[length] += 1
    rows = [[length, buffers[length], counts[length]] for length in sorted(counts)]
    lines += table("By chain length, the longest series of each chain", ["buffers in series", "buffers", "chains"],
                   rows)
    branched = sum(1 for members, length in series if len(members) != length)
    if branched:
        lines += [f"{branched} chains branch, where one buffer drives two or more.", ""]

    shapes = Counter(" ".join(cell["master"].split("_")[0] for cell in members)
                     for members, length in series if len(members) == length)
    rows = [[shape, count] for shape, count in shapes.most_common(15)]
    lines += table("Most frequent unbranched chains, first to last", ["cells", "chains"], rows)

    if others:
        merged = Counter(f"{re.sub(r'[0-9]+$', 'N', cell['name'])} {cell['master']}" for cell in others)
        lines += table("Kit hold cells under other names, not counted above", ["name and cell", "cells"],
                       [[name, count] for name, count in sorted(merged.items())])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count a layout's hold repair buffers by class.")
    parser.add_argument("--timer", required=True, help="command that runs a layout session on a Tcl script")
    parser.add_argument("--db", required=True, help="database of the level")
    parser.add_argument("--spef", help="parasitics of the database; without them wires are estimated")
    parser.add_argument("--report", required=True, help="table to write")
    parser.add_argument("--edit", help="Tcl sourced on the database before counting, for fault cases")
    args = parser.parse_args()

    report_path = Path(args.report)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    work = report_path.with_suffix(".tsv")
    try:
        run_session(args, work)
        cells, scenes = read_table(work)
        if not any(cell["origin"] == "repair" for cell in cells):
            raise CannotRun(f"no cell named as the repair names its buffers ({REPAIR_NAME}) in {args.db}")
        problems = [f"{cell['name']} ({cell['master']}): {reason}"
                    for cell in cells for reason in [classify(cell, scenes)] if reason]
        if problems:
            shown = "\n  ".join(problems[:20])
            more = f"\n  and {len(problems) - 20} more" if len(problems) > 20 else ""
            raise Unclassed(f"{len(problems)} cells can't be classed:\n  {shown}{more}")
        series = chains(cells)
    except CannotRun as problem:
        print(f"hold_buffers: cannot run: {problem}", file=sys.stderr)
        return CANNOT_RUN
    except Unclassed as problem:
        print(f"hold_buffers: {problem}", file=sys.stderr)
        return UNCLASSED
    text = report(cells, series, args.db)
    report_path.write_text(text + "\n")
    print(text.split("\n\n")[1].replace("\n", " "))
    print(f"hold_buffers: table written to {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
