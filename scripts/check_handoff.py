#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py
# Hand-off constraints read back in fresh sessions
# ----------------------------------------------------------------------

import argparse
import re
from pathlib import Path

import handoff_sdc as handoff
from tool_logs import MessageFileError, matching, read_messages as read_message_file

MISSED = 1
READBACK_CLOSING = re.compile(r"^check_handoff: tables written to \S+$", re.M)

# Slack read back may differ from sign-off's only by the move of a
# reference pin, and by the writer's rounding
SLACK_TOLERANCE_PS = 0.05

# Cells without signal pins, which have a LEF and no Liberty
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
TIE_CELLS = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")

FAULTS = ["pin", "clock"]

# Timer messages that the read-back reads, each kept by name in the file
# given with --messages
MESSAGES = {"warning": [], "error": [], "no_timing_view": ["master"], "no_parasitics": []}

# Names listed for each kind of miss; the rest are counted
LISTED = 3


# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

def plant(source, fault, target):
    """A copy of the hand-off constraints with one misspelt pin or without its last clock."""
    lines = source.read_text().splitlines()
    if fault == "pin":
        for index, line in enumerate(lines):
            match = re.search(r"\[get_pins \{([^}]*_[^}]*)\}\]", line)
            if match and not line.startswith("#"):
                name = match.group(1).replace("_", "", 1)
                lines[index] = line[:match.start(1)] + name + line[match.end(1):]
                break
        else:
            handoff.fail(f"{handoff.shown(source)} names no pin to misspell")
    else:
        starts = [index for index, line in enumerate(lines) if re.match(r"create_(generated_)?clock\b", line)]
        if not starts:
            handoff.fail(f"{handoff.shown(source)} creates no clock to drop")
        end = starts[-1]
        while lines[end].endswith("\\"):
            end += 1
        del lines[starts[-1]:end + 1]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    return target


# ----------------------------------------------------------------------
# Timer messages
# ----------------------------------------------------------------------

def read_messages(path):
    """{name: compiled pattern} of the names in MESSAGES, each with its named groups."""
    try:
        return read_message_file(path, MESSAGES)
    except MessageFileError as problem:
        handoff.fail(str(problem))


def judge_log(text, code):
    """Faults of a read-back session's log, whose timer errors are misses of the hand-off file."""
    return handoff.session_faults(text, code, READBACK_CLOSING)


# ----------------------------------------------------------------------
# One read-back
# ----------------------------------------------------------------------

def warning_lines(log, messages):
    kinds = [messages[name] for name in ("warning", "no_timing_view", "no_parasitics")]
    return [line.strip() for line in log.read_text(errors="replace").splitlines()
            if any(kind.search(line) for kind in kinds)]


def warnings_of(log, written_log, unannotated, messages):
    """Warnings and errors of a session, less those that a cell without timing explains and those
    that the session with the committed constraints gave too, which come from the layout or its views."""
    found = []
    physical = set()
    accepted = []
    shared = []
    before = set(warning_lines(written_log, messages))
    for line in warning_lines(log, messages):
        master = messages["no_timing_view"].search(line)
        if master and PHYSICAL_ONLY.match(master.group("master")):
            physical.add(master.group("master"))
            continue
        if messages["no_parasitics"].search(line):
            loaded = [row for row in unannotated if int(row[1]) > 0 and not TIE_CELLS.match(row[2])]
            if not loaded:
                accepted.append(f"{len(unannotated)} drivers without parasitics, each unloaded or a tie cell")
                continue
            line += f" (first loaded: {loaded[0][0]} of {loaded[0][2]}, {loaded[0][1]} loads)"
        elif line in before:
            shared.append(line)
            continue
        found.append(line)
    accepted += [f"given with the committed constraints too: {line}" for line in shared]
    if physical:
        accepted.append(f"{len(physical)} tap, fill and decap masters without a timing view, since they have "
                        "no signal pin")
    return found, accepted


def file_misses(path, mode):
    """Header and helper faults of a hand-off file, and its reference pin of each clock."""
    text = path.read_text()
    misses = []
    head = [line for line in text.splitlines() if line.startswith("#")]
    if not any(f"{mode} mode" in line for line in head[:4]):
        misses.append(f"the header does not name the {mode} mode")
    for field in ("Layout:", "Repository:  commit"):
        if not any(line.startswith(f"# {field}") for line in head):
            misses.append(f"the header has no '{field}' line")
    references = {}
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        if handoff.HELPER.search(line):
            misses.append(f"still needs the sign-off helper: {line.strip()}")
        clock = handoff.CLOCK.search(line)
        pin = handoff.REFERENCE.search(line)
        if clock and pin:
            references.setdefault(clock.group(1), set()).add(pin.group(1))
    for clock, pins in sorted(references.items()):
        if len(pins) > 1:
            misses.append(f"{clock} counts from {len(pins)} reference pins")
    return misses, {clock: sorted(pins)[0] for clock, pins in references.items()}


def reference_shift(written, references, misses):
    """Largest move, early or late, of a clock's reference arrival from the pin that the committed
    constraints chose at this corner."""
    own = handoff.read_references(written)
    arrivals = handoff.read_arrivals(written)
    shift = 0.0
    for clock, pin in sorted(references.items()):
        if clock not in own:
            misses.append(f"{clock} has a reference pin, but the committed constraints none")
            continue
        if (clock, pin) not in arrivals:
            misses.append(f"reference pin {pin} is no rising-edge register of {clock}")
            continue
        moved = [abs(new - old) for new, old in zip(arrivals[(clock, pin)], arrivals[(clock, own[clock][0])])]
        shift = max(shift, *moved)
    for clock in sorted(set(own) - set(references)):
        misses.append(f"{clock} has port delays in the committed constraints, but no reference pin")
    return shift


def listed(what, items):
    if not items:
        return []
    more = f", and {len(items) - LISTED} more" if len(items) > LISTED else ""
    return [f"{len(items)} {what}: {'; '.join(items[:LISTED])}{more}"]


def compare(written, read, what):
    misses = []
    for key in sorted(set(written) | set(read)):
        if key not in read:
            misses.append(f"{what} {' '.join(key)} is missing after the read-back")
        elif key not in written:
            misses.append(f"{what} {' '.join(key)} appears only after the read-back")
    return misses


def check_one(setup, args, mode, corner, sdc, messages):
    level = args.level
    misses, references = file_misses(sdc, mode)
    written = handoff.writer_folder(setup["out"], level, mode, corner)
    if not (written / "done").is_file():
        handoff.fail(f"no {mode} {corner} session of the writer in {handoff.shown(written)}: run it first")

    folder = setup["out"] / "check" / sdc.stem / corner
    log = handoff.run_session(setup, "check_handoff.tcl",
                              {"CHECK_OUT": str(folder), "CHECK_SDC": str(sdc), "CHECK_NETLIST": args.netlist,
                               "CHECK_TOP": level, "CHECK_SPEF": args.spef, "CHECK_LEFS": " ".join(args.lefs),
                               "CHECK_LIBS": " ".join(setup["libs"][corner])},
                              folder, f"the read-back of {sdc.name} at {corner}", READBACK_CLOSING, errors=False)

    # Names, warnings and open ends
    stopped = folder / "stopped.txt"
    if stopped.is_file():
        misses.append(f"reading stopped: {stopped.read_text().strip()}")
    misses += listed("timer errors", matching(log.read_text(errors="replace"), [messages["error"]]))
    unmatched = handoff.read_table(folder / "unmatched.tsv", 2)
    misses += listed("unmatched names", [f"{command} {name}" for command, name in unmatched])
    unannotated = handoff.read_table(folder / "unannotated.tsv", 3)
    warnings, accepted = warnings_of(log, written / "session.log", unannotated, messages)
    misses += listed("warnings", warnings)
    report = (folder / "unconstrained.txt").read_text().splitlines()
    unconstrained = [line.strip() for line in report if line.startswith(" ")]
    if report and not unconstrained:
        unconstrained = [line.strip() for line in report if line.strip()]
    misses += listed("unconstrained endpoints", unconstrained)
    open_constraints = (folder / "open_constraints.txt").read_text().splitlines()
    misses += listed("lines of open constraints", [line.strip() for line in open_constraints if line.strip()])

    # Clocks, endpoints and slack against sign-off's constraints
    clocks_written = handoff.read_clocks(written)
    clocks_read = handoff.read_clocks(folder)
    misses += compare({(name,) for name in clocks_written}, {(name,) for name in clocks_read}, "clock")
    for clock in sorted(set(clocks_written) & set(clocks_read)):
        if clocks_written[clock] != clocks_read[clock]:
            misses.append(f"clock {clock} reads back as {clocks_read[clock]}, written as {clocks_written[clock]}")
    endpoints_written = handoff.read_endpoints(written)
    endpoints_read = handoff.read_endpoints(folder)
    if endpoints_read != endpoints_written:
        misses.append(f"{endpoints_read} endpoints constrained after the read-back, {endpoints_written} by "
                      "the committed constraints")
    tolerance = reference_shift(written, references, misses) + SLACK_TOLERANCE_PS
    slack_written = handoff.read_slack(written)
    slack_read = handoff.read_slack(folder)
    misses += compare(set(slack_written), set(slack_read), "path group")
    largest = 0.0
    for key in sorted(set(slack_written) & set(slack_read)):
        before, after = slack_written[key], slack_read[key]
        largest = max(largest, abs(before[0] - after[0]))
        if abs(before[0] - after[0]) > tolerance or before[2] != after[2]:
            misses.append(f"{' '.join(key)}: {after[0]:.2f} ps on {after[2]} endpoints read back, "
                          f"{before[0]:.2f} ps on {before[2]} with the committed constraints")

    worst = {check: min(values[0] for (group, kind), values in slack_read.items() if kind == check)
             for check in ("setup", "hold") if any(kind == check for _, kind in slack_read)}
    summary = (f"{len(clocks_read)} clocks, {endpoints_read} constrained endpoints, {len(unmatched)} unmatched "
               f"names, {len(unconstrained)} unconstrained endpoints; worst "
               + ", ".join(f"{check} {value:.1f} ps" for check, value in worst.items())
               + f", within {largest:.2f} ps of the committed constraints' (allowed {tolerance:.2f})")
    return misses, accepted, summary


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read each hand-off SDC of a level back in a fresh session on "
                                     "the hand-off netlist and parasitics, one corner a session, and fail on "
                                     "an unmatched name, an unconstrained endpoint, a warning or a change of "
                                     "clocks, endpoints or slack")
    handoff.add_options(parser)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--messages", required=True, type=Path,
                        help="the timer's messages that the read-back reads, from tools/tools.mk")
    parser.add_argument("--fault", choices=FAULTS,
                        help="read back a copy with a misspelt pin or without its last clock, which must fail")
    args = parser.parse_args()
    setup = handoff.settings(args)
    for path in [args.netlist, args.spef] + args.lefs:
        if not Path(path).is_file():
            handoff.fail(f"missing {path}")
    messages = read_messages(args.messages)

    lines = []
    failed = 0
    for mode in args.modes:
        sdc = setup["out"] / handoff.handoff_name(args.level, mode)
        if not sdc.is_file():
            handoff.fail(f"missing {handoff.shown(sdc)}: run the hand-off writer first")
        if args.fault:
            sdc = plant(sdc, args.fault, setup["out"] / "faults" / f"{sdc.stem}.{args.fault}.sdc")
        for corner in args.corners:
            misses, accepted, summary = check_one(setup, args, mode, corner, sdc, messages)
            where = f"{sdc.name} at {corner.upper()}"
            lines += [f"check handoff: {where}: accepted: {line}" for line in accepted]
            lines += [f"check handoff: {where}: FAIL {line}" for line in misses]
            lines.append(f"check handoff: {where}: {'FAIL' if misses else 'pass'}, {summary}")
            failed += bool(misses)
    total = len(args.modes) * len(args.corners)
    lines.append(f"check handoff: {args.level}: {total - failed} passed, {failed} failed")
    report = setup["out"] / (f"check_{args.level}.{args.fault}.txt" if args.fault else f"check_{args.level}.txt")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return MISSED if failed else 0


if __name__ == "__main__":
    handoff.main_guard(main)
