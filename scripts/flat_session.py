# ----------------------------------------------------------------------
# flat_session.py
# Latest layouts of both levels and flat timing sessions
# ----------------------------------------------------------------------

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

from tool_logs import TIMER, log_faults, messages

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
REPORTS = BUILD / "reports"

TOP = "nabeul_fem"
PARTITION = "tributary"
PARTITIONS = ["u_tributary_xi", "u_tributary_xq", "u_tributary_yi", "u_tributary_yq"]
LEVELS = [TOP, PARTITION]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
FUNCTIONAL_CLOCKS = ["clk_fast", "clk_half", "clk_quarter"]

# A session that runs longer than this has hung
SESSION_SECONDS = 3600

# Layout stages in flow order, each later one preferred while it is newer
STAGES = ["place", "cts", "grt", "route", "final", "signoff"]
STAGE_NAMES = {
    "place": "placed, no clock tree, wires estimated from placement",
    "cts": "clock tree built, wires estimated from placement",
    "grt": "globally routed, wires estimated from the global routes",
    "route": "routed, wires extracted by this script",
    "final": "final layout, extracted",
    "signoff": "sign-off extraction",
}

# Closing lines of the sessions' scripts
TIMING_CLOSING = re.compile(r"^flat_timing: tables written to \S+$", re.M)
ESTIMATE_CLOSING = re.compile(r"^estimate_parasitics: written to \S+$", re.M)

# Exit codes: a target is missed, or the check cannot run
MISSED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def fail(message):
    raise CannotRun(message)


def main_guard(main):
    """Run a script's main, turning a missing input into exit code 2."""
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"{Path(sys.argv[0]).name}: cannot run: {problem}", file=sys.stderr)
        sys.exit(CANNOT_RUN)
    except Exception:
        traceback.print_exc()
        sys.exit(CANNOT_RUN)


# ----------------------------------------------------------------------
# Options shared by the timing scripts
# ----------------------------------------------------------------------

def pairs(values, what):
    found = {}
    for value in values or []:
        if "=" not in value:
            fail(f"{what} takes NAME=VALUE, not {value}")
        key, text = value.split("=", 1)
        found[key] = text
    return found


def add_options(parser):
    parser.add_argument("--timer", default=os.environ.get("TIMER"),
                        help="command that runs an OpenROAD Tcl script, from tools/tools.mk")
    parser.add_argument("--level", default=TOP, choices=LEVELS,
                        help="the top with its partitions' netlists, or the partition alone")
    parser.add_argument("--libs", action="append", metavar="CORNER=FILES",
                        help=f"cell Liberty of a corner, {', '.join(CORNERS)}")
    parser.add_argument("--macro-libs", action="append", metavar="CORNER=FILES",
                        help="bank Liberty of a corner")
    parser.add_argument("--partition-libs", action="append", metavar="CORNER=FILES",
                        help="partition timing view, read only to estimate the top's wires")
    parser.add_argument("--sdc", action="append", metavar="MODE=FILE",
                        help="constraints of a mode, default constraints/LEVEL.MODE.sdc")
    parser.add_argument("--spef", action="append", metavar="LEVEL=FILE",
                        help="parasitics of a level in place of the latest layout's")
    parser.add_argument("--results", action="append", metavar="LEVEL=DIR",
                        help="a sign-off run's output folder for a level (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--stage", action="append", metavar="LEVEL=STAGE",
                        help=f"take this stage of a level ({', '.join(STAGES)}) even where a later one is newer")
    parser.add_argument("--work", default=None, help="folder for the sessions' tables")
    parser.add_argument("--paths", type=int, default=5, help="worst paths listed through partition pins")
    parser.add_argument("--endpoint-paths", type=int, default=20,
                        help="paths to each crossing endpoint searched for register pairs")


def settings(args, name):
    if not args.timer:
        fail("no timer command given (--timer or TIMER)")
    level = args.level
    libs = {corner: text.split() for corner, text in pairs(args.libs, "--libs").items()}
    macro_libs = {corner: text.split() for corner, text in pairs(args.macro_libs, "--macro-libs").items()}
    partition_libs = {corner: text.split()
                      for corner, text in pairs(args.partition_libs, "--partition-libs").items()}

    # Wires of an unfinished layout are estimated at SS
    corners = list(getattr(args, "corners", None) or [getattr(args, "corner", "SS")])
    for corner in corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}, not one of {', '.join(CORNERS)}")
    for corner in sorted(set(corners + ["SS"]), key=CORNERS.index):
        if not libs.get(corner):
            fail(f"no cell Liberty given for {corner}")
        if level == TOP and not macro_libs.get(corner):
            fail(f"no bank Liberty given for {corner}")
        for path in libs[corner] + macro_libs.get(corner, []) + partition_libs.get(corner, []):
            if not Path(path).is_file():
                fail(f"missing Liberty {path}")
    for mode in getattr(args, "modes", None) or []:
        if mode not in MODES:
            fail(f"unknown mode {mode}, not one of {', '.join(MODES)}")
    sdc = {mode: ROOT / f"constraints/{level}.{mode}.sdc" for mode in MODES}
    sdc.update({mode: Path(path) for mode, path in pairs(args.sdc, "--sdc").items()})
    for mode, path in sdc.items():
        if not path.is_file():
            fail(f"missing constraints {path} for mode {mode}")
    if args.work:
        work = Path(os.path.abspath(args.work))
    else:
        work = REPORTS / "flat" / (name if level == TOP else f"{name}_{level}")
    return {
        "level": level,
        "timer": shlex.split(args.timer),
        "libs": libs,
        "macro_libs": macro_libs,
        "partition_libs": partition_libs,
        "sdc": sdc,
        "spef": {level: Path(path) for level, path in pairs(args.spef, "--spef").items()},
        "results": {level: Path(path) for level, path in pairs(args.results, "--results").items()},
        "stage": pairs(args.stage, "--stage"),
        "work": work,
        "paths": args.paths,
        "endpoint_paths": args.endpoint_paths,
    }


# ----------------------------------------------------------------------
# Latest layout of a level
# ----------------------------------------------------------------------

def corner_spef(folder, stem, corner):
    names = [f"{stem}_{corner}.spef", f"{stem}_{corner.lower()}.spef", f"{stem}.spef"]
    for name in names:
        if (folder / name).is_file():
            return folder / name
    return None


def candidates(level, setup):
    """Each stage that exists, as (stage, time, netlist, {corner: spef} or None, database)."""
    found = []
    folder = BUILD / level
    for stage in ["place", "cts", "grt", "route"]:
        database = folder / f"{stage}.odb"
        if database.is_file():
            found.append((stage, database.stat().st_mtime, None, None, database))
    netlist = folder / "final.v"
    if netlist.is_file():
        spefs = {corner: corner_spef(folder, "final", corner) for corner in CORNERS}
        if all(spefs.values()):
            found.append(("final", netlist.stat().st_mtime, netlist, spefs, None))
    results = setup["results"].get(level, BUILD / "signoff" / level)
    netlist = results / "layout" / "final.v"
    if netlist.is_file():
        spefs = {corner: results / "parasitics" / f"{corner}.spef" for corner in CORNERS}
        if all(path.is_file() for path in spefs.values()):
            found.append(("signoff", netlist.stat().st_mtime, netlist, spefs, None))
    return found


def latest(level, setup):
    """The furthest stage of a level that is not older than the stages before it."""
    found = candidates(level, setup)
    if level in setup["stage"]:
        found = [candidate for candidate in found if candidate[0] == setup["stage"][level]]
        if not found:
            fail(f"no {setup['stage'][level]} layout of {level}")
    chosen = None
    for candidate in sorted(found, key=lambda c: STAGES.index(c[0])):
        if chosen is None or candidate[1] >= chosen[1]:
            chosen = candidate
    if chosen is None:
        fail(f"no layout of {level} under {BUILD / level}")
    return chosen


def estimate(level, candidate, setup):
    """Netlist and parasitics of a stage that has only a database."""
    stage, stamp, _, _, database = candidate
    folder = setup["work"].parent / "layouts"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{level}_{stage}.v"
    spef = folder / f"{level}_{stage}.spef"
    if netlist.is_file() and spef.is_file() and spef.stat().st_mtime >= stamp:
        return netlist, spef
    libs = setup["libs"]["SS"]
    if level == TOP:
        libs += setup["macro_libs"]["SS"] + setup["partition_libs"].get("SS", [])
    environment = dict(os.environ,
                       ESTIMATE_DB=str(database), ESTIMATE_LIBS=" ".join(libs),
                       ESTIMATE_FROM={"route": "routing", "grt": "global_routing"}.get(stage, "placement"),
                       ESTIMATE_SPEF=str(spef), ESTIMATE_NETLIST=str(netlist))
    if "PLATFORM_DIR" not in environment:
        fail("PLATFORM_DIR is not set, so the kit's wire models cannot be found")
    # A level whose layout estimates its wires from the extraction rules is
    # estimated here the same way, so that a stage is judged as the flow saw it
    config = ROOT / "flow" / level / "config.mk"
    rules = config.is_file() and re.search(rf"^{level}_EXTRACTION_ESTIMATES\s*=\s*1\s*$",
                                           config.read_text(), re.MULTILINE)
    environment["EXTRACTION_ESTIMATES"] = "1" if rules else "0"
    log = folder / f"{level}_{stage}.log"
    returncode = session(setup["timer"] + [str(ROOT / "scripts/estimate_parasitics.tcl")], environment, log)
    faults = judge_estimate_log(log.read_text(errors="replace"), returncode)
    if faults or not spef.is_file() or not netlist.is_file():
        fail(f"estimating the wires of {shown(database)} failed, see {shown(log)}: "
             + " | ".join(faults or ["no netlist or parasitics written"]))
    return netlist, spef


def layouts(setup):
    """Netlist, parasitics by corner, stage and tree of each level timed."""
    found = {}
    for level in [PARTITION, TOP] if setup["level"] == TOP else [setup["level"]]:
        candidate = latest(level, setup)
        stage, _, netlist, spefs, _ = candidate
        if netlist is None:
            netlist, spef = estimate(level, candidate, setup)
            spefs = {corner: spef for corner in CORNERS}
        if level in setup["spef"]:
            spefs = {corner: setup["spef"][level] for corner in CORNERS}
            stage_name = f"{STAGE_NAMES[stage]}, parasitics from {setup['spef'][level]}"
        else:
            stage_name = STAGE_NAMES[stage]
        for path in [netlist] + list(spefs.values()):
            if not Path(path).is_file():
                fail(f"missing {path} for {level}")
        found[level] = {"stage": stage, "describe": stage_name, "netlist": Path(netlist),
                        "spef": {corner: Path(path) for corner, path in spefs.items()},
                        "tree": stage != "place"}
    return found


def shown(path):
    """A path as seen from the project's root where it lies below it."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def describe(found):
    lines = []
    for level, layout in found.items():
        spefs = sorted({shown(path) for path in layout["spef"].values()})
        lines.append(f"{level:<11} {layout['describe']}: {shown(layout['netlist'])}, {', '.join(spefs)}")
    untreed = [level for level, layout in found.items() if not layout["tree"]]
    if untreed:
        lines.append(f"{'clocks':<11} ideal, because {' and '.join(untreed)} has no clock tree yet")
    elif len(found) > 1:
        lines.append(f"{'clocks':<11} propagated through the built trees of both levels")
    else:
        lines.append(f"{'clocks':<11} propagated through the built tree")
    return lines


# ----------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------

def session_faults(text, code, closing):
    """Faults of a session's log: the timer's errors and exit, and the script's closing line."""
    return log_faults(text, code, closing, [messages(TIMER)["error"]], "timer")[0]


def judge_log(text, code):
    return session_faults(text, code, TIMING_CLOSING)


def judge_estimate_log(text, code):
    return session_faults(text, code, ESTIMATE_CLOSING)


def session(command, environment, log):
    """Run a timer session into its log; its exit code, or a failure once it has hung."""
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"{shown(log)}: the session was stopped after {SESSION_SECONDS} s")
        except OSError as problem:
            fail(f"the timer {command[0]} cannot start: {problem}")
    return result.returncode


def run(setup, found, mode, corner, tasks, propagate=None):
    """Time the flat design in one mode and corner, and return its folder of tables."""
    folder = setup["work"] / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*"):
        old.unlink()
    if propagate is None:
        propagate = all(layout["tree"] for layout in found.values())
    level = setup["level"]
    if level == TOP:
        netlists = [found[PARTITION]["netlist"], found[TOP]["netlist"]]
        partitions = PARTITIONS
        partition_spef = found[PARTITION]["spef"][corner]
    else:
        netlists = [found[level]["netlist"]]
        partitions = []
        partition_spef = ""
    environment = dict(
        os.environ,
        FLAT_OUT=str(folder),
        FLAT_TASKS=" ".join(tasks),
        FLAT_PATH_COUNT=str(setup["paths"]),
        FLAT_ENDPOINT_PATHS=str(setup["endpoint_paths"]),
        FLAT_LIBS=" ".join(setup["libs"][corner]),
        FLAT_MACRO_LIBS=" ".join(setup["macro_libs"].get(corner, []) if level == TOP else []),
        FLAT_NETLISTS=" ".join(str(netlist) for netlist in netlists),
        FLAT_TOP=level,
        FLAT_PARTITIONS=" ".join(partitions),
        FLAT_TOP_SPEF=str(found[level]["spef"][corner]),
        FLAT_PARTITION_SPEF=str(partition_spef),
        FLAT_SDC=str(setup["sdc"][mode]),
        FLAT_CLOCKS_BUILT="1" if propagate else "0",
    )
    log = setup["work"] / f"{mode}_{corner}.log"
    returncode = session(setup["timer"] + [str(ROOT / "scripts/flat_timing.tcl")], environment, log)
    faults = judge_log(log.read_text(errors="replace"), returncode)
    if faults or not (folder / "done").is_file():
        fail(f"the {mode} {corner} session failed, see {shown(log)}: "
             + " | ".join(faults or ["no done marker written"]))
    missing = read_table(folder / "unannotated.tsv")
    if len(missing) > 50:
        fail(f"{len(missing)} loaded drivers have no parasitics in {mode} {corner}, "
             f"first {missing[0][0]}: a SPEF does not match its netlist")
    return folder


def read_table(path):
    if not path.is_file():
        fail(f"the session wrote no {shown(path)}")
    with open(path) as file:
        return [row for row in csv.reader(file, delimiter="\t") if row]


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def table(headers, rows, right=None):
    """Rows in aligned columns; numbers are right-aligned."""
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(h)), *(len(row[i]) for row in rows)) if rows else len(str(h))
              for i, h in enumerate(headers)]
    right = right or set()

    def line(values):
        cells = [(value.rjust(width) if i in right else value.ljust(width))
                 for i, (value, width) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()

    return [line([str(h) for h in headers])] + [line(row) for row in rows]


def write_report(name, lines):
    path = REPORTS / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path


def parser(description):
    result = argparse.ArgumentParser(description=description)
    add_options(result)
    return result
