#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_sdc.py
# Stand-alone hand-off constraints of a routed level
# ----------------------------------------------------------------------

import argparse
import csv
import datetime
import os
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

from tool_logs import TIMER, log_faults, messages

ROOT = Path(__file__).resolve().parent.parent

MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]
DESCRIPTIONS = {"nabeul_fem": "monitor top", "tributary": "tributary partition"}

# The slow corner is sign-off's main one: its file is the one handed over
MAIN_CORNER = "ss"

SESSION_SECONDS = 3600
CANNOT_RUN = 2

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
HELPER = re.compile(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival")
WRITER_CLOSING = re.compile(r"^handoff_sdc: tables written to \S+$", re.M)


class CannotRun(Exception):
    pass


def fail(message):
    raise CannotRun(message)


def main_guard(main):
    """Run a script's main, turning a missing input or a failed session into exit code 2."""
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"{Path(sys.argv[0]).name}: cannot run: {problem}", file=sys.stderr)
        sys.exit(CANNOT_RUN)
    except Exception:
        traceback.print_exc()
        sys.exit(CANNOT_RUN)


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# ----------------------------------------------------------------------
# Options shared with the read-back
# ----------------------------------------------------------------------

def add_options(parser):
    parser.add_argument("--timer", default=os.environ.get("TIMER"),
                        help="command that runs an OpenROAD Tcl script, from tools/tools.mk")
    parser.add_argument("--level", required=True, choices=sorted(DESCRIPTIONS))
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=FILES",
                        help="every Liberty of a corner (ss, tt, ff), macros' views included")
    parser.add_argument("--modes", nargs="*", default=MODES)
    parser.add_argument("--corners", nargs="*", default=CORNERS)
    parser.add_argument("--out", default="build/sdc", help="folder of the hand-off constraints")


def settings(args):
    if not args.timer:
        fail("no timer command given (--timer or TIMER)")
    libs = {}
    for value in args.libs:
        if "=" not in value:
            fail(f"--libs takes CORNER=FILES, not {value}")
        corner, text = value.split("=", 1)
        libs[corner] = text.split()
    for corner in args.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}, not one of {', '.join(CORNERS)}")
        if not libs.get(corner):
            fail(f"no Liberty given for {corner}")
        for path in libs[corner]:
            if not Path(path).is_file():
                fail(f"missing Liberty {path}")
    for mode in args.modes:
        if mode not in MODES:
            fail(f"unknown mode {mode}, not one of {', '.join(MODES)}")
    return {"timer": shlex.split(args.timer), "libs": libs, "out": Path(os.path.abspath(args.out))}


def handoff_name(level, mode):
    return f"{level}.{mode}.sdc"


def writer_folder(out, level, mode, corner):
    return out / "work" / f"{level}.{mode}" / corner


def session(command, environment, log):
    """Run a timer session into its log, and give its exit code."""
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"{shown(log)}: the session was stopped after {SESSION_SECONDS} s")
        except OSError as problem:
            fail(f"the timer {command[0]} cannot start: {problem}")
    return result.returncode


def session_faults(text, code, closing, errors=True):
    """Faults of a session's log: the timer's exit, the script's closing line and, unless the caller
    judges them itself, the timer's errors."""
    return log_faults(text, code, closing, [messages(TIMER)["error"]] if errors else [], "timer")[0]


def judge_log(text, code):
    return session_faults(text, code, WRITER_CLOSING)


def run_session(setup, script, environment, folder, what, closing, errors=True):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*"):
        old.unlink()
    log = folder / "session.log"
    returncode = session(setup["timer"] + [str(ROOT / "scripts" / script)], dict(os.environ, **environment), log)
    faults = session_faults(log.read_text(errors="replace"), returncode, closing, errors)
    if faults or not (folder / "done").is_file():
        fail(f"{what} failed, see {shown(log)}: {' | '.join(faults or ['no done marker written'])}")
    return log


# ----------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------

def read_table(path, columns):
    """Rows of a session's table, each with the number of fields written."""
    if not path.is_file():
        fail(f"the session wrote no {shown(path)}")
    rows = []
    with open(path) as file:
        for index, row in enumerate(csv.reader(file, delimiter="\t"), 1):
            if not row:
                continue
            if len(row) != columns:
                fail(f"{shown(path)} line {index}: {len(row)} fields where {columns} are written")
            rows.append(row)
    return rows


def number(text, path, index):
    try:
        return float(text)
    except ValueError:
        fail(f"{shown(path)} line {index}: '{text}' is not a number")


def read_clocks(folder):
    """{name: (period, rise, fall, generated, propagated, sources)}."""
    path = folder / "clocks.tsv"
    clocks = {row[0]: tuple(row[1:]) for row in read_table(path, 7)}
    if not clocks:
        fail(f"{shown(path)}: the session has no clock")
    return clocks


def read_slack(folder):
    """{(group, check): (worst ps, failing, endpoints)}."""
    path = folder / "slack.tsv"
    found = {}
    for index, row in enumerate(read_table(path, 5), 1):
        found[(row[0], row[1])] = (number(row[2], path, index), int(number(row[3], path, index)),
                                   int(number(row[4], path, index)))
    if not found:
        fail(f"{shown(path)}: the session timed no path")
    return found


def read_endpoints(folder):
    path = folder / "endpoints.txt"
    if not path.is_file():
        fail(f"the session wrote no {shown(path)}")
    count = int(number(path.read_text().strip(), path, 1))
    if count == 0:
        fail(f"{shown(path)}: the session timed no endpoint")
    return count


def read_references(folder):
    """{clock: (pin chosen at this corner, mean arrival ps)}."""
    path = folder / "references.tsv"
    found = {}
    for index, (clock, pin, mean) in enumerate(read_table(path, 3), 1):
        if clock in found:
            fail(f"{shown(path)} line {index}: {clock} has port delays against two pins")
        found[clock] = (pin, number(mean, path, index))
    return found


def read_arrivals(folder):
    """{(clock, pin): (early, late) ps}."""
    path = folder / "arrivals.tsv"
    return {(clock, pin): (number(early, path, index), number(late, path, index))
            for index, (clock, pin, early, late) in enumerate(read_table(path, 4), 1)}


def midway(arrival):
    return (arrival[0] + arrival[1]) / 2


# ----------------------------------------------------------------------
# One pin a clock for every corner
# ----------------------------------------------------------------------

def choose_references(corners, sessions):
    """{clock: (pin, {corner: ((early, late) at the pin, mean)})}.

    Of every register of the clock timed at all corners, the one whose
    largest distance from the clock's mean arrival over the corners is
    least, each arrival taken midway between early and late. Ties go to
    the first name.
    """
    chosen = {}
    clocks = sorted(set().union(*(sessions[corner]["references"] for corner in corners)))
    for clock in clocks:
        for corner in corners:
            if clock not in sessions[corner]["references"]:
                fail(f"{clock} has port delays at some corners but none at {corner}")
        pins = set.intersection(*({pin for name, pin in sessions[corner]["arrivals"] if name == clock}
                                  for corner in corners))
        if not pins:
            fail(f"no register of {clock} has an arrival at every corner")

        # The pins that the committed constraints chose at each corner are
        # only nearest at that corner, and may lie far off at the others
        ranked = []
        for pin in pins:
            offsets = [abs(midway(sessions[corner]["arrivals"][(clock, pin)])
                           - sessions[corner]["references"][clock][1]) for corner in corners]
            ranked.append((round(max(offsets), 3), pin))
        pin = min(ranked)[1]
        table = {corner: (sessions[corner]["arrivals"][(clock, pin)], sessions[corner]["references"][clock][1])
                 for corner in corners}
        chosen[clock] = (pin, table)
    return chosen


def body(written):
    """The writer's constraints without its own stamp, which names the tool and its libraries."""
    lines = written.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("current_design")), None)
    if start is None:
        fail(f"{shown(written)} has no current_design line")
    lines = lines[start:]
    for line in lines:
        if HELPER.search(line):
            fail(f"{shown(written)} still depends on the sign-off helper: {line.strip()}")
        if re.match(r"set_(input|output)_delay\b", line) and CLOCK.search(line) and not REFERENCE.search(line):
            fail(f"{shown(written)}: a port delay counts from the ideal clock edge: {line.strip()}")
    return lines


def with_references(lines, chosen):
    """Each port delay's reference pin replaced by its clock's chosen pin."""
    result = []
    for line in lines:
        clock = CLOCK.search(line)
        if clock and REFERENCE.search(line):
            pin = chosen[clock.group(1)][0]
            line = REFERENCE.sub(lambda match: f"-reference_pin [get_pins {{{pin}}}]", line)
        result.append(line)
    return result


# ----------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------

def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def layout_lines(database, spef):
    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    stamp = datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc)
    return [f"Layout:      {shown(database)}, of {stamp:%Y-%m-%d %H:%M} UTC",
            f"Parasitics:  {shown(spef)}",
            f"Repository:  commit {commit}" + (", with uncommitted changes," if changed else "")
            + " when this file was written"]


def aligned(rows, right):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    return ["  " + "  ".join(value.rjust(width) if i in right else value.ljust(width)
                             for i, (value, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def header(level, mode, source, layout, corners, chosen):
    rule = "# " + "-" * 70
    lines = [rule, f"# {handoff_name(level, mode)}", f"# Hand-off constraints of the {DESCRIPTIONS[level]}, {mode} mode",
             rule,
             "",
             f"Written by scripts/handoff_sdc.py from {source}, as read on the",
             f"layout below at {', '.join(corner.upper() for corner in corners)}. It sources no other file.",
             "",
             *layout,
             "Units:       ps and fF",
             ""]
    if chosen:
        lines += ["Port delays count from the clock arrival at the register named by",
                  "-reference_pin, the register whose largest offset from the clock's",
                  "mean arrival over the corners is least. Its arrivals are given below",
                  "for use without the netlist: the late one applies to input -max and",
                  "output -min delays, the early one to input -min and output -max",
                  "delays. The offset is that of the midway arrival from the mean of the",
                  "clock's registers.",
                  ""]
        rows = [["clock", "reference pin", "corner", "early_ps", "late_ps", "mean_ps", "offset_ps"]]
        for clock, (pin, table) in sorted(chosen.items()):
            for corner in corners:
                (early, late), mean = table[corner]
                rows.append([clock, pin, corner.upper(), f"{early:.1f}", f"{late:.1f}", f"{mean:.1f}",
                             f"{midway((early, late)) - mean:+.1f}"])
                clock = pin = ""
        lines += aligned(rows, {3, 4, 5, 6})
        lines.append("")
    return [line if line.startswith("#") else ("# " + line).rstrip() for line in lines]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write each mode's constraints of a routed level, read one "
                                     "corner a session, with every reference resolved, so that they "
                                     "stand without the sign-off helper")
    add_options(parser)
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the database")
    parser.add_argument("--sdc", action="append", metavar="MODE=FILE",
                        help="committed constraints of a mode, default constraints/LEVEL.MODE.sdc")
    args = parser.parse_args()
    setup = settings(args)
    level = args.level
    database = Path(args.db)
    spef = Path(args.spef)
    for path in (database, spef):
        if not path.is_file():
            fail(f"missing {path}")
    if MAIN_CORNER not in args.corners:
        fail(f"the corners must include {MAIN_CORNER}, whose written constraints are kept")
    sources = {mode: Path(f"constraints/{level}.{mode}.sdc") for mode in MODES}
    for value in args.sdc or []:
        if "=" not in value:
            fail(f"--sdc takes MODE=FILE, not {value}")
        mode, path = value.split("=", 1)
        sources[mode] = Path(path)
    layout = layout_lines(database, spef)

    written_files = []
    for mode in args.modes:
        if not (ROOT / sources[mode]).is_file():
            fail(f"missing constraints {sources[mode]} for mode {mode}")

        # Committed constraints, one corner a session
        sessions = {}
        for corner in args.corners:
            folder = writer_folder(setup["out"], level, mode, corner)
            run_session(setup, "handoff_sdc.tcl",
                        {"HANDOFF_OUT": str(folder), "HANDOFF_DB": str(database), "HANDOFF_SPEF": str(spef),
                         "HANDOFF_SDC": str(sources[mode]), "HANDOFF_LIBS": " ".join(setup["libs"][corner])},
                        folder, f"the {mode} {corner} session", WRITER_CLOSING)
            sessions[corner] = {"body": body(folder / "written.sdc"), "references": read_references(folder),
                                "arrivals": read_arrivals(folder), "clocks": read_clocks(folder),
                                "slack": read_slack(folder), "endpoints": read_endpoints(folder)}

        # Only the reference pins may differ between corners
        chosen = choose_references(args.corners, sessions)
        kept = with_references(sessions[MAIN_CORNER]["body"], chosen)
        for corner in args.corners:
            if with_references(sessions[corner]["body"], chosen) != kept:
                fail(f"the {mode} constraints written at {corner} differ from those at {MAIN_CORNER} "
                     "in more than the reference pins")

        target = setup["out"] / handoff_name(level, mode)
        lines = header(level, mode, sources[mode], layout, args.corners, chosen) + [""] + kept
        target.write_text("\n".join(lines) + "\n")
        written_files.append(target)

        clocks = len(sessions[MAIN_CORNER]["clocks"])
        print(f"handoff sdc: {shown(target)}: {clocks} clocks, {len(chosen)} reference pins")
        for clock, (pin, table) in sorted(chosen.items()):
            offsets = ", ".join(f"{corner.upper()} {midway(table[corner][0]) - table[corner][1]:+.1f}"
                                for corner in args.corners)
            print(f"handoff sdc:   {clock} against {pin}, off the mean by {offsets} ps")
    print(f"handoff sdc: {len(written_files)} files of {level} written")
    return 0


if __name__ == "__main__":
    main_guard(main)
