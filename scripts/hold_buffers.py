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

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tool_logs import TIMER, log_faults, messages  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "hold_buffers.tcl"

# Buffers of the repair are named holdN. The kit's hold cells under other
# names, port buffers that the repair sized, are listed apart.
REPAIR_NAME = r"^hold[0-9]+$"
HOLD_CELLS = "HB*xp67_ASAP7_75t_*"

# Session table, a heading and then one cell a line with the worst hold
# path through its output in each timed scene
CELL_FIELDS = ["name", "master", "origin", "area", "driver", "loads"]
PATH_FIELDS = ["slack", "start", "start_cell", "end", "end_cell", "launch", "capture", "start_gate", "end_gate"]

# Synthesis names the clock gates that it infers clockgate$_N, and every
# gate of the RTL is the cell of a clock_gate wrapper
INFERRED_GATE = r"^clockgate\$"
RTL_GATE = r"\.u_cell$"

# Hold paths in full are read from the timer's report at this many
# endpoints at most
PATH_LIMIT = 100000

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

def run_session(args, table, paths):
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
        "HOLD_PATHS": str(paths) if paths else "",
        "HOLD_PATH_COUNT": str(PATH_LIMIT if args.below is not None else args.worst or 0),
        "HOLD_PATH_SLACK": "" if args.below is None else str(args.below),
    })
    log = table.with_suffix(".log")
    for stale in [table, paths]:
        if stale and stale.exists():
            stale.unlink()
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(args.timer) + [str(SESSION)], env=env, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the layout session ran past {SESSION_SECONDS} s, see {log}")
    text = log.read_text(errors="replace")
    faults = judge_log(text, status)
    if faults or not table.is_file() or (paths and not paths.is_file()):
        detail = faults[0] if faults else "no table written"
        raise CannotRun(f"the layout session on {database} failed: {detail}; see {log}")


# Last line of a whole session
SESSION_CLOSING = re.compile(r"^hold_buffers: \d+ cells written to \S+$", re.M)


def judge_log(text, code):
    """Faults of one layout session's log."""
    return log_faults(text, code, SESSION_CLOSING, [messages(TIMER)["error"]], "timer")[0]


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


def gate_kind(gate):
    if re.search(INFERRED_GATE, gate):
        return "inferred gate"
    if re.search(RTL_GATE, gate):
        return "RTL gate"
    return None


def side(gate, kind):
    """Branch of one end of a path: the free tree, the kind of gate above it, the port or the partition."""
    if kind in ("port", "partition"):
        return kind
    if gate == "free":
        return "free tree"
    return gate_kind(gate)


def branches(launch_gate, launch_side, capture_gate, capture_side):
    if launch_side == capture_side and launch_side.endswith("gate"):
        return f"within one {launch_side}" if launch_gate == capture_gate else f"{launch_side} to another"
    return f"{launch_side} to {capture_side}"


def unit(register):
    """Hierarchy of a register, without bits, indices and its own name."""
    parts = re.sub(r"\[[0-9]+\]", "", register.replace("\\", "")).split("/")[0].split(".")
    return ".".join(parts[:-1]) or "(level)"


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
    for gate, kind, pin in [(path["start_gate"], start, path["start"]), (path["end_gate"], end, path["end"])]:
        if gate == "-" and kind not in ("port", "partition"):
            return f"no clock pin of the path's clock found at {pin}"
        if gate not in ("-", "free") and gate_kind(gate) is None:
            return f"{gate} above {pin} is neither an inferred gate nor a clock_gate wrapper's cell"
    launch_side = side(path["start_gate"], start)
    capture_side = side(path["end_gate"], end)
    cell["branches"] = branches(path["start_gate"], launch_side, path["end_gate"], capture_side)
    cell["gated"] = [f"{role} {kind} in {unit(pin)}" for role, kind, pin in
                     [("launch", launch_side, path["start"]), ("capture", capture_side, path["end"])]
                     if kind.endswith("gate")]
    cell["ends"] = f"{start} to {end}"
    cell["clocks"] = f"{path['launch']} to {path['capture']}" if path["launch"] != path["capture"] \
        else f"{path['launch']} alone"
    if not functional:
        cell["clocks"] += " (shift only)"
    cell["clock_branches"] = f"{cell['clocks']}, {cell['branches']}"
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
             "setup_ps the median of the least functional setup slack through it at the slow corner.",
             "A register's branch is the free tree, or the kind of clock gate above it on its tree.", ""]
    lines += table("By cell", heading, grouped(repaired, lambda cell: cell["master"], series_of, length_of))
    lines += table("By path ends", heading, grouped(repaired, lambda cell: cell["ends"], series_of, length_of))
    lines += table("By clocks, launch to capture", heading,
                   grouped(repaired, lambda cell: cell["clocks"], series_of, length_of))
    lines += table("By clock branches, launch to capture", heading,
                   grouped(repaired, lambda cell: cell["branches"], series_of, length_of))
    lines += table("By clocks and branches", heading,
                   grouped(repaired, lambda cell: cell["clock_branches"], series_of, length_of))
    gated = [dict(cell, gated_end=end) for cell in repaired for end in cell["gated"]]
    if gated:
        lines += ["A buffer whose launching and capturing registers are both gated is counted at each end below.", ""]
        lines += table("Gated ends by unit", heading, grouped(gated, lambda cell: cell["gated_end"], series_of,
                                                              length_of))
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


# ----------------------------------------------------------------------
# Hold paths in full
# ----------------------------------------------------------------------

NUMBER = r"-?[0-9]+\.[0-9]+"
PIN_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
EVENTS = ["clock source latency", "clock network delay (propagated)", "clock uncertainty",
          "clock reconvergence pessimism", "library hold time", "input external delay", "output external delay",
          "data arrival time", "data required time"]
EVENT_LINE = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(?:[\^v]\s+)?(.+?)\s*$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def clock_side(points, owner, external):
    """Clock arrival at the register's clock pin, or where the port's external delay starts,
    with the gates on the way. A port's delay counts from a reference register's clock, whose
    gate is not the port's."""
    gates = []
    for kind, time, delay, pin, cell in points:
        if kind == "pin" and instance_of(pin) == owner and cell not in ("in", "out"):
            return time, gates, cell
        if kind == "event" and pin == external:
            return time - delay, [], "port"
        if kind == "pin" and cell.startswith("ICG"):
            gates.append(pin.rsplit("/", 1)[0])
    return None, gates, None


def parse_paths(text, source):
    if text.strip() == "No paths found.":
        return []
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    if blocks and not blocks[0].strip():
        blocks = blocks[1:]
    paths = []
    for number, block in enumerate(blocks, 1):
        where = f"{source}, path {number}"
        path = {"start": None, "end": None, "launch": [], "capture": [], "events": {}}
        section = "header"
        for line in block.splitlines():
            stripped = line.strip()
            if not stripped or set(stripped) == {"-"}:
                continue
            heading = HEADER.match(stripped)
            if section == "header":
                if heading:
                    path[heading.group(1).lower().replace("point", "")] = heading.group(2)
                elif stripped.startswith("(") or stripped.startswith("Path Group:") or stripped == "Path Type: min":
                    pass
                elif stripped.startswith("Corner: ") or stripped.startswith("Mode: "):
                    path[stripped.split(":")[0].lower()] = stripped.split()[1]
                elif stripped.split() == ["Delay", "Time", "Description"]:
                    section = "before launch"
                else:
                    raise CannotRun(f"{where}: header line '{stripped}' not read")
                continue
            pin = PIN_LINE.match(line)
            event = EVENT_LINE.match(line)
            slack = SLACK_LINE.match(line)
            if slack:
                if section != "summary":
                    raise CannotRun(f"{where}: slack before the required time")
                path["slack"] = float(slack.group(1))
                section = "done"
            elif pin and section in ("launch", "capture"):
                path[section].append(("pin", float(pin.group(2)), float(pin.group(1)), pin.group(4), pin.group(5)))
            elif event and EDGE.match(event.group(3)) and section in ("before launch", "before capture"):
                clock = EDGE.match(event.group(3)).group(1)
                section = "launch" if section == "before launch" else "capture"
                path[f"{section}_clock"] = clock
            elif event and event.group(3) in EVENTS and section in ("launch", "capture"):
                name = event.group(3)
                delay = float(event.group(1)) if event.group(1) else 0.0
                path[section].append(("event", float(event.group(2)), delay, name, None))
                path["events"][name] = (delay, float(event.group(2)))
                if name == "data arrival time":
                    section = "before capture"
                elif name == "data required time":
                    section = "summary"
            elif event and event.group(3) in ("data required time", "data arrival time") and section == "summary":
                pass
            else:
                raise CannotRun(f"{where}: line '{stripped}' not read in the {section} section")
        if section != "done" or not path["start"] or not path["end"] or path.get("corner") is None:
            raise CannotRun(f"{where}: report ends before the slack (in the {section} section)")
        launch_time, launch_gates, start_cell = clock_side(path["launch"], path["start"], "input external delay")
        capture_time, capture_gates, end_cell = clock_side(path["capture"], path["end"], "output external delay")
        if launch_time is None or capture_time is None:
            raise CannotRun(f"{where}: no clock arrival found for {path['start']} or {path['end']}")
        data_pins = [point for point in path["launch"] if point[0] == "pin"]
        arrival = path["events"]["data arrival time"][1]
        end_pin = data_pins[-1]
        path.update({
            "launch_time": launch_time, "capture_time": capture_time, "data_delay": arrival - launch_time,
            "launch_gate": "port" if start_cell == "port" else launch_gates[-1] if launch_gates else "free",
            "capture_gate": "port" if end_cell == "port" else capture_gates[-1] if capture_gates else "free",
            "start_cell": start_cell, "end_pin": end_pin[3], "end_cell": end_cell,
            "crpr": path["events"].get("clock reconvergence pessimism", (0.0, 0.0))[0],
            "hold_time": path["events"].get("library hold time", (0.0, 0.0))[0]})
        if len(launch_gates) > 1 or len(capture_gates) > 1:
            raise CannotRun(f"{where}: a clock path passes two gates")
        for role in ("launch", "capture"):
            gate = path[f"{role}_gate"]
            if gate not in ("free", "port") and gate_kind(gate) is None:
                raise CannotRun(f"{where}: {gate} is neither an inferred gate nor a clock_gate wrapper's cell")
        paths.append(path)
    if len(paths) != text.count("Startpoint: "):
        raise CannotRun(f"{source}: {text.count('Startpoint: ')} paths reported, {len(paths)} read")
    return sorted(paths, key=lambda path: path["slack"])


def path_classes(path):
    start = "port" if path["start_cell"] == "port" else start_kind(path["start_cell"])
    end = "port" if path["end_cell"] == "port" else end_kind(path["end_pin"], path["end_cell"])
    if start is None or end is None:
        raise CannotRun(f"path {path['start']} to {path['end']}: an end is not a port or register")
    launch_side = side(path["launch_gate"], start)
    capture_side = side(path["capture_gate"], end)
    clocks = f"{path['launch_clock']} to {path['capture_clock']}" \
        if path["launch_clock"] != path["capture_clock"] else f"{path['launch_clock']} alone"
    return {"ends": f"{start} to {end}", "clocks": clocks,
            "branches": branches(path["launch_gate"], launch_side, path["capture_gate"], capture_side)}


def path_report(paths, worst, below, source):
    corners = sorted({path["corner"] for path in paths})
    lines = [f"Hold paths of {source} at the {', '.join(corners) or 'fast'} corner", "",
             "Arrivals are the clock's at the launching register (early) and at the capturing one (late),",
             "from the clock port. data_ps runs from the launch clock pin to the data pin, so it holds the",
             "clock-to-output delay. skew_ps is the capture arrival less the launch arrival, before the",
             "reconvergence credit (crpr_ps). Columns of the class tables are medians but for worst_ps.", ""]
    shown = paths[:worst] if worst else []
    if shown:
        rows = [[f"{path['slack']:.1f}", path["start"], path["end_pin"], classes["clocks"],
                 f"{path['launch_time']:.1f}", f"{path['capture_time']:.1f}",
                 f"{path['capture_time'] - path['launch_time']:.1f}", f"{path['crpr']:.1f}",
                 path["launch_gate"], path["capture_gate"], f"{path['data_delay']:.1f}"]
                for path in shown for classes in [path_classes(path)]]
        lines += table(f"Worst {len(shown)} hold paths",
                       ["slack_ps", "launch", "capture", "clocks", "launch_ps", "capture_ps", "skew_ps",
                        "crpr_ps", "launch_gate", "capture_gate", "data_ps"], rows)
    if below is not None:
        lines += [f"{len(paths)} endpoints have hold slack under {below:g} ps.", ""]
        for title, key in [("By clock branches, launch to capture", "branches"), ("By clocks", "clocks"),
                           ("By path ends", "ends"), ("By path ends and branches", "ends and branches")]:
            groups = defaultdict(list)
            for path in paths:
                classes = path_classes(path)
                classes["ends and branches"] = f"{classes['ends']}, {classes['branches']}"
                groups[classes[key]].append(path)
            rows = []
            for name in sorted(groups, key=lambda group: (-len(groups[group]), group)):
                members = groups[name]
                rows.append([name, len(members), f"{min(path['slack'] for path in members):.1f}",
                             median([path["slack"] for path in members]),
                             median([path["capture_time"] - path["launch_time"] for path in members]),
                             median([path["crpr"] for path in members]),
                             median([path["data_delay"] for path in members])])
            lines += table(title, ["", "endpoints", "worst_ps", "slack_ps", "skew_ps", "crpr_ps", "data_ps"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count a layout's hold repair buffers by class.")
    parser.add_argument("--timer", required=True, help="command that runs a layout session on a Tcl script")
    parser.add_argument("--db", required=True, help="database of the level")
    parser.add_argument("--spef", help="parasitics of the database; without them wires are estimated")
    parser.add_argument("--report", required=True, help="table to write")
    parser.add_argument("--edit", help="Tcl sourced on the database before counting, for fault cases")
    parser.add_argument("--worst", type=int, help="list this many of the worst hold paths at the fast corner")
    parser.add_argument("--below", type=float, help="class every hold path at the fast corner under this slack, ps")
    parser.add_argument("--before-repair", action="store_true",
                        help="the database precedes hold repair: report its hold paths alone")
    args = parser.parse_args()

    report_path = Path(args.report)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    work = report_path.with_suffix(".tsv")
    paths_text = report_path.with_suffix(".paths") if args.worst or args.below is not None else None
    try:
        if args.before_repair and not paths_text:
            raise CannotRun("--before-repair reports paths alone, so it needs --worst or --below")
        run_session(args, work, paths_text)
        cells, scenes = read_table(work)
        repaired = any(cell["origin"] == "repair" for cell in cells)
        if args.before_repair and repaired:
            raise CannotRun(f"{args.db} already holds buffers named as the repair names them ({REPAIR_NAME})")
        paths = parse_paths(paths_text.read_text(), paths_text) if paths_text else []
        if paths_text and not paths and args.below is None:
            raise CannotRun(f"{paths_text} holds no hold path")
        if args.before_repair:
            text = "\n".join(path_report(paths, args.worst, args.below, args.db))
            report_path.write_text(text + "\n")
            print(f"hold_buffers: {len(paths)} hold paths read, table written to {report_path}")
            return 0
        if not repaired:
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
    if paths_text:
        try:
            text += "\n" + "\n".join(path_report(paths, args.worst, args.below, args.db))
        except CannotRun as problem:
            print(f"hold_buffers: cannot run: {problem}", file=sys.stderr)
            return CANNOT_RUN
    report_path.write_text(text + "\n")
    print(text.split("\n\n")[1].replace("\n", " "))
    print(f"hold_buffers: table written to {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
