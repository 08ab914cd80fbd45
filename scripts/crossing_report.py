#!/usr/bin/env python3
# ----------------------------------------------------------------------
# crossing_report.py
# Slack and clock arrival difference of each clock pair
# ----------------------------------------------------------------------

import itertools
import tomllib
from pathlib import Path

import flat_session as flat

LIMIT_PS = 100.0

# crossings.tsv, one path end a line
FIELDS = ["check", "launch", "capture", "slack", "launch_latency", "capture_latency", "credit",
          "difference", "startpoint", "endpoint"]


# ----------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------

def number(text, what, where):
    try:
        return float(text)
    except ValueError:
        flat.fail(f"{where}: {what} '{text}' is not a number")


def read_clocks(folder):
    path = folder / "clocks.tsv"
    clocks = []
    for index, row in enumerate(flat.read_table(path), 1):
        where = f"{flat.shown(path)} line {index}"
        if len(row) != 5:
            flat.fail(f"{where}: {len(row)} fields where 5 are written")
        for value, what in zip(row[1:4], ["period", "rise", "fall"]):
            number(value, what, where)
        clocks.append(row[0])
    if not clocks:
        flat.fail(f"{flat.shown(path)}: the session timed no clock")
    return clocks


def read_crossings(folder, clocks):
    """Path ends as dicts, with the latencies and difference as numbers or None."""
    path = folder / "crossings.tsv"
    ends = []
    for index, row in enumerate(flat.read_table(path), 1):
        where = f"{flat.shown(path)} line {index}"
        if len(row) != len(FIELDS):
            flat.fail(f"{where}: {len(row)} fields where {len(FIELDS)} are written")
        end = dict(zip(FIELDS, row))
        if end["check"] not in ("setup", "hold"):
            flat.fail(f"{where}: check '{end['check']}' is neither setup nor hold")
        for side in ("launch", "capture"):
            if end[side] not in clocks:
                flat.fail(f"{where}: {side} clock '{end[side]}' is not among {', '.join(clocks)}")
        for field in ("slack", "capture_latency", "credit"):
            end[field] = number(end[field], field, where)
        for field in ("launch_latency", "difference"):
            end[field] = None if end[field] == "-" else number(end[field], field, where)
        ends.append(end)
    return ends


# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

def west_modules(path=None):
    """Modules of the top's west channel, as its floorplan settings name them."""
    path = Path(path) if path else flat.ROOT / "flow" / flat.TOP / "floorplan.toml"
    if not path.is_file():
        flat.fail(f"{flat.shown(path)} is missing, so the regions of the path ends are unknown")
    modules = tomllib.loads(path.read_text()).get("west_modules")
    if not modules:
        flat.fail(f"{flat.shown(path)} names no west_modules")
    return modules


def region(pin, west):
    """The clock region of a path end: the west (partitions and west channel,
    on clock_reset's divider) or the strip (on its divider copy)."""
    if pin.split("/")[0] in flat.PARTITIONS:
        return "west"
    name = pin.split("/")[0]
    if any(name == module or name.startswith(module + ".") for module in west):
        return "west"
    return "strip"


def region_lines(ends, launch, capture, west):
    """Endpoints of one pair by the regions of their two ends, and those whose
    ends lie in two regions."""
    pair = [end for end in ends if end["launch"] == launch and end["capture"] == capture
            and end["launch_latency"] is not None]
    counts = {}
    split = {}
    for end in pair:
        key = (region(end["startpoint"], west), region(end["endpoint"], west))
        counts.setdefault(key, set()).add(end["endpoint"])
        if key[0] != key[1]:
            split.setdefault(end["endpoint"], end["startpoint"])
    text = ", ".join(f"{a} to {b} {len(points)}" for (a, b), points in sorted(counts.items()))
    lines = [f"{launch} to {capture}: {text or 'no register ends'}"]
    for endpoint, startpoint in sorted(split.items())[:5]:
        lines.append(f"    two regions: {startpoint} to {endpoint}")
    if len(split) > 5:
        lines.append(f"    two regions: {len(split) - 5} more endpoints")
    return lines, len(split)


# ----------------------------------------------------------------------
# One ordered pair
# ----------------------------------------------------------------------

def summarize(ends, launch, capture):
    """Endpoints, worst slacks and the largest arrival difference of one ordered pair."""
    pair = [end for end in ends if end["launch"] == launch and end["capture"] == capture]
    summary = {"endpoints": len({end["endpoint"] for end in pair})}
    for check in ("setup", "hold"):
        slacks = [end["slack"] for end in pair if end["check"] == check]
        summary[check] = min(slacks) if slacks else None

    # The table counts launch minus capture; the session writes the reverse
    worst = None
    for end in pair:
        if end["difference"] is None:
            continue
        if worst is None or abs(end["difference"]) > abs(worst["difference"]):
            worst = end
    summary["worst"] = worst
    summary["difference"] = None if worst is None else -worst["difference"]
    return summary


def shown_ps(value):
    return "-" if value is None else f"{value:.1f}"


def flags_of(summary):
    flags = []
    if summary["endpoints"] == 0:
        flags.append("no paths")
    elif summary["difference"] is None:
        flags.append("difference not measured")
    for check in ("setup", "hold"):
        if summary[check] is None and summary["endpoints"]:
            flags.append(f"no {check} check")
        elif summary[check] is not None and summary[check] < 0:
            flags.append(check)
    if summary["difference"] is not None and abs(summary["difference"]) > LIMIT_PS:
        flags.append("difference")
    return flags


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = flat.parser("Report each clock pair's endpoints, worst slacks and largest clock arrival "
                         "difference between launching and capturing registers, one mode and corner a session")
    parser.add_argument("--modes", nargs="*", default=flat.MODES)
    parser.add_argument("--corners", nargs="*", default=flat.CORNERS)
    parser.add_argument("--report", default=None, help="default crossing_report.txt, with the level for the partition")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if some pair is flagged, for a known bad input")
    parser.add_argument("--expect-flag", default=None,
                        help="with --expect-fail, pass only if a flag holds this text")
    parser.add_argument("--floorplan", default=None,
                        help="the top's floorplan settings that name its west channel (default flow/TOP/floorplan.toml)")
    args = parser.parse_args()
    setup = flat.settings(args, "crossing_report")
    level = setup["level"]
    report = args.report or ("crossing_report.txt" if level == flat.TOP else f"crossing_report_{level}.txt")

    # A run that stops leaves no report behind, not the last one's
    (flat.REPORTS / report).unlink(missing_ok=True)
    found = flat.layouts(setup)

    title = (f"Clock crossings of {level}, flat with four {flat.PARTITION} netlists" if level == flat.TOP
             else f"Clock crossings of {level}")
    lines = [title, ""]
    lines += flat.describe(found)
    lines += ["",
              "Each table covers the timed paths launched by one clock and captured by another, up to",
              f"{setup['endpoint_paths']} to each endpoint, with endpoints counted once for setup and hold together.",
              "The arrival difference is the launching register's clock latency less the capturing",
              "register's, as the check times them (late launch and early capture for setup, the",
              "reverse for hold), with the derates on the paths that are not common and the",
              "reconvergence credit on those that are. The largest difference of either sign is given.",
              "Paths from a port or a lockup latch count for slack but have no launching register",
              "edge, so they are left out of the difference. A pair is flagged when a slack is",
              f"negative, the difference exceeds {LIMIT_PS:.0f} ps in size, or the pair has endpoints but no",
              "measured difference. A mode and corner with two or more clocks is flagged when its clocks",
              "are ideal. At the top, a pair is also flagged when a register endpoint's launching and",
              "capturing registers lie in two clock regions."]

    flagged = []
    sections = []
    west = west_modules(args.floorplan) if level == flat.TOP else None
    propagated = all(layout["tree"] for layout in found.values())
    for mode in args.modes:
        for corner in args.corners:
            folder = flat.run(setup, found, mode, corner, ["crossings"], propagate=propagated)
            clocks = read_clocks(folder)
            ends = read_crossings(folder, clocks)
            lines += ["", f"{mode} at {corner}", ""]
            sections.append((mode, corner))
            if len(clocks) < 2:
                lines += [f"{clocks[0]} is the only clock timed in {mode}, so there is no clock pair."]
                if ends:
                    flat.fail(f"{mode} {corner}: {len(ends)} crossing paths with a single clock")
                continue

            table = []
            details = []
            regions = []
            for launch, capture in itertools.permutations(clocks, 2):
                summary = summarize(ends, launch, capture)
                flags = flags_of(summary)
                if west is not None:
                    pair_lines, split = region_lines(ends, launch, capture, west)
                    regions += ["  " + line for line in pair_lines]
                    if split:
                        flags.append(f"{split} endpoints in two regions")
                table.append([launch, capture, summary["endpoints"], shown_ps(summary["setup"]),
                              shown_ps(summary["hold"]), shown_ps(summary["difference"]),
                              ", ".join(flags) or "ok"])
                if flags:
                    flagged.append(f"{mode} {corner} {launch} to {capture}: {', '.join(flags)}")
                worst = summary["worst"]
                if worst:
                    details.append(f"{launch} to {capture}: {summary['difference']:+.1f} ps in {worst['check']} "
                                   f"(launch {worst['launch_latency']:.1f}, capture {worst['capture_latency']:.1f}, "
                                   f"credit {worst['credit']:.1f}), {worst['startpoint']} to {worst['endpoint']}")
            lines += flat.table(["launch", "capture", "endpoints", "setup_ps", "hold_ps",
                                 "arrival_diff_ps", "flag"], table, right={2, 3, 4, 5})
            if details:
                lines += ["", "Largest arrival difference of each pair:"]
                lines += ["  " + line for line in details]
            if west is not None:
                lines += ["", "Register endpoints by the regions of launch and capture (west: partitions "
                          "and west channel on clock_reset's divider; strip: the strip's divider copy):"]
                lines += regions
            if not propagated:
                lines += ["", "Clocks are ideal, so no arrival difference is measured."]
                flagged.append(f"{mode} {corner}: arrival differences not measured on ideal clocks")

    # Every mode and corner asked for has its section
    for mode, corner in itertools.product(args.modes, args.corners):
        if (mode, corner) not in sections:
            flat.fail(f"no section for {mode} at {corner}")

    lines += [""]
    lines += [f"FLAG  {item}" for item in flagged]
    lines += [f"crossing report: {'FAIL' if flagged else 'PASS'}, {len(flagged)} flags "
              f"in {len(sections)} modes and corners"]
    path = flat.write_report(report, lines)
    print("\n".join(lines))
    print(f"written to {flat.shown(path)}")

    if args.expect_fail:
        wanted = [item for item in flagged if args.expect_flag is None or args.expect_flag in item]
        reason = f" for '{args.expect_flag}'" if args.expect_flag else ""
        print("crossing report: " + (f"rejected{reason} as expected" if wanted else f"NOT rejected{reason}"))
        return 0 if wanted else flat.MISSED
    return flat.MISSED if flagged else 0


if __name__ == "__main__":
    flat.main_guard(main)
