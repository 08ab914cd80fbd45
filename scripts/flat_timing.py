#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing.py
# Flat setup and hold slack across both levels
# ----------------------------------------------------------------------

import flat_session as flat


def main():
    parser = flat.parser("Time the top with its four partitions' netlists and parasitics, "
                         "each mode and corner in a session of its own")
    parser.add_argument("--modes", nargs="*", default=flat.MODES)
    parser.add_argument("--corners", nargs="*", default=flat.CORNERS)
    parser.add_argument("--report", default=None, help="default flat_timing.txt, with the level for the partition")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if some slack is negative, for a known bad input")
    args = parser.parse_args()
    setup = flat.settings(args, "flat_timing")
    level = setup["level"]
    report = args.report or ("flat_timing.txt" if level == flat.TOP else f"flat_timing_{level}.txt")
    found = flat.layouts(setup)

    title = (f"Flat timing of {level} with four {flat.PARTITION} netlists" if level == flat.TOP
             else f"Timing of {level}")
    lines = [title, ""]
    lines += flat.describe(found)
    missed = []
    for mode in args.modes:
        for corner in args.corners:
            folder = flat.run(setup, found, mode, corner, ["timing"])
            groups = flat.read_table(folder / "groups.tsv")
            rows = []
            for group, check, worst, total, failing in groups:
                rows.append([group, check, f"{float(worst):.1f}", f"{float(total):.1f}", failing])
                if float(worst) < 0:
                    missed.append(f"{mode} {corner} {group} {check} {float(worst):.1f} ps")
            lines += ["", f"{mode} at {corner}: slack by path group", ""]
            lines += flat.table(["group", "check", "wns_ps", "tns_ps", "failing"], rows, right={2, 3, 4})

            boundary = flat.read_table(folder / "boundary.tsv")
            if level == flat.TOP:
                lines += ["", f"{mode} at {corner}: worst paths through a partition pin", ""]
                lines += flat.table(["check", "launch", "capture", "slack_ps", "startpoint", "endpoint"],
                                    [[c, l, k, f"{float(s):.1f}", a, b] for c, l, k, s, a, b in boundary],
                                    right={3})
                paths = flat.shown(folder / "boundary_setup.rpt")
                lines += ["", f"The three worst are written out in full in {paths} and its hold twin."]
            unannotated = flat.read_table(folder / "unannotated.tsv")
            if unannotated:
                names = ", ".join(row[0] for row in unannotated[:4])
                lines += ["", f"{len(unannotated)} loaded drivers without parasitics: {names}"]

    lines += [""]
    lines += [f"FAIL  {item}" for item in missed]
    verdict = "FAIL" if missed else "PASS"
    lines += [f"flat timing: {verdict}, {len(missed)} path groups with negative slack"]
    path = flat.write_report(report, lines)
    print("\n".join(lines))
    print(f"written to {flat.shown(path)}")

    if args.expect_fail:
        print("flat timing: " + ("rejected as expected" if missed else "NOT rejected"))
        return 0 if missed else flat.MISSED
    return flat.MISSED if missed else 0


if __name__ == "__main__":
    flat.main_guard(main)
