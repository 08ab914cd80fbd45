#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_insertion.py
# Insertion and skew of each clock, flat at SS
# ----------------------------------------------------------------------

import statistics

import flat_session as flat

# Insertion targets in ps from the clk_fast port, within 5%
TARGETS = {"clk_fast": 595.0, "clk_half": 710.0, "clk_quarter": 710.0}
PORT_TARGET = 595.0
TOLERANCE = 0.05
SKEW_LIMIT = 100.0


def level(pin):
    head = pin.split("/", 1)[0]
    return "partition" if head in flat.PARTITIONS else "top"


def row(name, arrivals, target, check_skew=True):
    """One table row and the list of its misses."""
    if not arrivals:
        return [name, 0, "-", "-", "-", "-", "-", "-", "-", "no registers"], [f"{name}: no registers"]
    values = [value for _, value in arrivals]
    mean = statistics.fmean(values)
    low, high = min(values), max(values)
    by_level = {}
    for pin, value in arrivals:
        by_level.setdefault(level(pin), []).append(value)
    top = statistics.fmean(by_level["top"]) if "top" in by_level else None
    partition = statistics.fmean(by_level["partition"]) if "partition" in by_level else None
    misses = []
    window = "-"
    if target is not None:
        window = f"{target * (1 - TOLERANCE):.1f}-{target * (1 + TOLERANCE):.1f}"
        if abs(mean - target) > TOLERANCE * target:
            misses.append(f"{name}: mean {mean:.1f} ps outside {window} ps")
    if check_skew and high - low > SKEW_LIMIT:
        misses.append(f"{name}: skew {high - low:.1f} ps above {SKEW_LIMIT:.0f} ps")
    result = "FAIL" if misses else ("pass" if target is not None or check_skew else "info")
    return [name, len(values), f"{mean:.1f}", window,
            "-" if top is None else f"{top:.1f}", "-" if partition is None else f"{partition:.1f}",
            f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}", result], misses


def main():
    parser = flat.parser("Measure each clock's insertion and skew at its registers, flat across both levels")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--report", default="clock_insertion.txt")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if some target is missed, for a known bad input")
    args = parser.parse_args()
    setup = flat.settings(args, "clock_insertion")
    found = flat.layouts(setup)

    lines = ["Clock insertion and skew of nabeul_fem", ""]
    lines += flat.describe(found)
    untreed = [name for name, layout in found.items() if not layout["tree"]]
    if untreed:
        lines[-1] = (f"{'clocks':<11} propagated, but {' and '.join(untreed)} has no clock tree yet, "
                     "so its arrivals are those of unbuffered clock nets")
    folder = flat.run(setup, found, "func", args.corner, ["arrivals"], propagate=True)
    arrivals = flat.read_table(folder / "arrivals.tsv")

    # Midway between early and late, so the derates cancel
    sinks = {}
    ports = []
    macros = []
    for clock, edge, kind, early, late, cell, pin in arrivals:
        value = (float(early) + float(late)) / 2
        if kind == "macro":
            macros.append((pin, value))
            continue
        if kind == "clock_source" or edge != "rise":
            continue
        sinks.setdefault(clock, []).append((pin, value))
        if kind == "port" and clock == "clk_fast":
            ports.append((pin, value))

    rows = []
    misses = []
    for clock, target in TARGETS.items():
        line, missed = row(clock, sinks.get(clock, []), target)
        rows.append(line)
        misses += missed
    line, missed = row("clk_fast port registers", ports, PORT_TARGET, check_skew=False)
    rows.append(line)
    misses += missed
    line, _ = row("clk_half bank clock pins", macros, None, check_skew=False)
    rows.append(line)

    lines += ["", f"func at {args.corner}, arrivals in ps from the clk_fast port, "
              "midway between early and late", ""]
    lines += flat.table(["sinks", "count", "mean", "target", "top_mean", "partition_mean",
                         "min", "max", "skew", "result"], rows, right={1, 2, 4, 5, 6, 7, 8})
    dividers = sum(1 for entry in arrivals if entry[2] == "clock_source")
    falling = sum(1 for entry in arrivals if entry[2] != "clock_source" and entry[1] != "rise")
    lines += ["", f"Rising-edge registers of each clock are counted. The {dividers} divider flops and "
              f"{falling} falling-edge lockup latches are left out. Port registers are those on the "
              "paths that the port budgets time."]
    lines += [""]
    lines += [f"FAIL  {item}" for item in misses]
    lines += [f"clock insertion: {'FAIL' if misses else 'PASS'}, {len(misses)} targets missed"]
    path = flat.write_report(args.report, lines)
    print("\n".join(lines))
    print(f"written to {flat.shown(path)}")

    if args.expect_fail:
        print("clock insertion: " + ("rejected as expected" if misses else "NOT rejected"))
        return 0 if misses else flat.MISSED
    return flat.MISSED if misses else 0


if __name__ == "__main__":
    flat.main_guard(main)
