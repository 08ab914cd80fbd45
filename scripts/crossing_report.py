#!/usr/bin/env python3
# ----------------------------------------------------------------------
# crossing_report.py
# Slack and clock arrival difference of each clock pair
# ----------------------------------------------------------------------

import itertools

import flat_session as flat

LIMIT_PS = 100.0


def summarize(rows, launch, capture):
    """Worst slacks and the largest arrival difference of one ordered pair."""
    pair = [row for row in rows if row[1] == launch and row[2] == capture]
    summary = {"ends": len({row[9] for row in pair})}
    for check in ("setup", "hold"):
        slacks = [float(row[3]) for row in pair if row[0] == check]
        summary[check] = min(slacks) if slacks else None
    worst = None
    for row in pair:
        if row[7] == "-":
            continue
        difference = float(row[7])
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, row[0], row[8], row[9], float(row[4]), float(row[5]), float(row[6]))
    summary["worst"] = worst
    summary["registers"] = len({(row[8], row[9]) for row in pair if row[7] != "-"})
    return summary


def number(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = flat.parser("Report each clock pair's worst slacks and largest clock arrival difference "
                         "between launching and capturing registers, flat across both levels")
    parser.add_argument("--modes", nargs="*", default=flat.MODES)
    parser.add_argument("--corners", nargs="*", default=flat.CORNERS)
    parser.add_argument("--report", default="crossing_report.txt")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if some pair is flagged, for a known bad input")
    args = parser.parse_args()
    setup = flat.settings(args, "crossing_report")
    found = flat.layouts(setup)

    lines = ["Clock crossings of nabeul_fem", ""]
    lines += flat.describe(found)
    lines += ["",
              "Each table covers the timed paths launched by one clock and captured by the other,",
              f"up to {setup['endpoint_paths']} to each endpoint. The arrival difference is the capturing register's clock",
              "latency less the launching register's, as the check times them (late launch and",
              "early capture for setup, the reverse for hold), with the derates on the paths that",
              "are not common and the reconvergence credit on those that are. The largest difference",
              "of either sign is given. Paths from a port or a lockup latch count for slack but have",
              "no launching register edge, so they are left out of the difference. A pair is flagged",
              f"when a slack is negative or the difference exceeds {LIMIT_PS:.0f} ps."]
    flagged = []
    for mode in args.modes:
        for corner in args.corners:
            folder = flat.run(setup, found, mode, corner, ["crossings"])
            clocks = [row[0] for row in flat.read_table(folder / "clocks.tsv")]
            rows = flat.read_table(folder / "crossings.tsv")
            lines += ["", f"{mode} at {corner}", ""]
            present = [clock for clock in flat.FUNCTIONAL_CLOCKS if clock in clocks]
            if len(present) < 2:
                lines += [f"The {mode} mode has only {', '.join(clocks) or 'no clock'}, so no pair of "
                          f"{', '.join(flat.FUNCTIONAL_CLOCKS)} is timed in it."]
                continue
            table = []
            details = []
            for launch, capture in itertools.permutations(present, 2):
                summary = summarize(rows, launch, capture)
                worst = summary["worst"]
                difference = worst[0] if worst else None
                flags = []
                if summary["setup"] is not None and summary["setup"] < 0:
                    flags.append("setup")
                if summary["hold"] is not None and summary["hold"] < 0:
                    flags.append("hold")
                if difference is not None and abs(difference) > LIMIT_PS:
                    flags.append("difference")
                if summary["ends"] == 0:
                    flags.append("no paths")
                table.append([launch, capture, summary["ends"], number(summary["setup"]),
                              number(summary["hold"]), number(difference), ", ".join(flags) or "ok"])
                if flags:
                    flagged.append(f"{mode} {corner} {launch} to {capture}: {', '.join(flags)}")
                if worst:
                    details.append(f"{launch} to {capture}: {worst[0]:+.1f} ps in {worst[1]} "
                                   f"(launch {worst[4]:.1f}, capture {worst[5]:.1f}, credit {worst[6]:.1f}), "
                                   f"{worst[2]} to {worst[3]}")
            lines += flat.table(["launch", "capture", "endpoints", "setup_ps", "hold_ps",
                                 "arrival_diff_ps", "flag"], table, right={2, 3, 4, 5})
            if details:
                lines += ["", "Largest arrival difference of each pair:"]
                lines += ["  " + line for line in details]
            else:
                lines += ["", "Clocks are ideal, so no arrival difference is measured."]
                flagged.append(f"{mode} {corner}: arrival differences not measured on ideal clocks")

    lines += [""]
    lines += [f"FLAG  {item}" for item in flagged]
    lines += [f"crossing report: {'FAIL' if flagged else 'PASS'}, {len(flagged)} clock pairs flagged"]
    path = flat.write_report(args.report, lines)
    print("\n".join(lines))
    print(f"written to {flat.shown(path)}")

    if args.expect_fail:
        print("crossing report: " + ("rejected as expected" if flagged else "NOT rejected"))
        return 0 if flagged else flat.MISSED
    return flat.MISSED if flagged else 0


if __name__ == "__main__":
    flat.main_guard(main)
