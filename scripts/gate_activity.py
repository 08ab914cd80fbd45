#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_activity.py
# Clock gate closed cycles and load checks per unit
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, kit_models, simulate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BIND = os.path.join(ROOT, "scripts", "gate_activity_bind.sv")

# Runs of the testbench, by case: idle first, then the sustained workload
RUNS = ["idle", "workload", "gaps"]

# Gated units and the clock each one divides
UNITS = {
    "real_fft":           "clk_half",
    "moment_accumulator": "clk_half",
    "cross_power":        "clk_half",
    "fit_engine":         "clk_quarter",
}

# A gate may be open without a load in at most this share of the cycles,
# which covers the hold after a unit's last load
IDLE_OPEN_SHARE = 0.05

FAULTS = {"fft": "GATE_FAULT_FFT", "fit": "GATE_FAULT_FIT"}

GATE_LINE = re.compile(r"GATE (\S+) cycles (\d+) closed (\d+) loads (\d+) violations (\d+)")


def unit_of(path):
    parts = path.split(".")
    instance = parts[-2]
    for unit in UNITS:
        if instance == f"u_{unit}":
            return unit
    raise CannotRun(f"monitor under an unknown unit: {path}")


def run_case(case, files, work, define, timeout):
    log_path = os.path.join(work, f"{case}.log")
    code, log, seconds = simulate(files, "nabeul_fem_tb", log_path, plusargs=[f"+test={case}"],
                                  defines=[define] if define else [], timeout=timeout)
    rows = []
    for match in GATE_LINE.finditer(log):
        path, cycles, closed, loads, violations = match.groups()
        rows.append((path.replace("nabeul_fem_tb.dut.", "").replace(".u_gate_activity", ""), unit_of(path), int(cycles), int(closed), int(loads),
                     int(violations)))
    return code, log, seconds, rows


def main():
    parser = argparse.ArgumentParser(description="closed clock gate cycles in idle and workload runs")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="hold one unit's gate enable low after reset")
    parser.add_argument("--patch", help="a mutant of tests/cases/mutants, applied to a copy of the RTL")
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = "gate_activity" + (f" (planted fault {args.fault})" if args.fault else "")
    if args.patch:
        name += f" (mutant {os.path.basename(args.patch)})"

    failures = []
    results = {}
    try:
        os.makedirs(args.work, exist_ok=True)
        design = json.load(open(os.path.join(ROOT, "design.json")))
        sources = [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
        if args.patch:
            copy = os.path.join(args.work, "source")
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
            with open(args.patch) as patch:
                subprocess.run(["patch", "-s", "-p1"], stdin=patch, cwd=copy, check=True)
            sources = [os.path.join(copy if path.startswith("rtl/") else ROOT, path)
                       for path in design["files"] + design["bench"]["files"]]
        files = kit_models(args.cell_models) + sources + [BIND]
        define = FAULTS.get(args.fault)
        for case in args.runs:
            code, log, seconds, rows = run_case(case, files, args.work, define, args.timeout)
            results[case] = (code, seconds, rows)
            if "BENCH PASS" not in log:
                failures.append(f"{case}: the testbench did not pass (exit {code}), see {args.work}/{case}.log")
            if len(rows) != 10:
                failures.append(f"{case}: {len(rows)} gate monitors reported, expected 10")
    except (CannotRun, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    # ------------------------------------------------------------------
    # Counts per unit and run
    # ------------------------------------------------------------------
    print(f"{'run':9s} {'instance':36s} {'clock':11s} {'cycles':>7s} {'closed':>7s} {'closed %':>8s} "
          f"{'loads':>6s} {'closed in load':>14s} {'open idle %':>11s}")
    for case, (code, seconds, rows) in results.items():
        for path, unit, cycles, closed, loads, violations in sorted(rows):
            share = closed / cycles if cycles else 0.0
            open_idle = (cycles - closed - loads + violations) / cycles if cycles else 0.0
            print(f"{case:9s} {path:36s} {UNITS[unit]:11s} {cycles:7d} {closed:7d} {100 * share:8.1f} "
                  f"{loads:6d} {violations:14d} {100 * open_idle:11.1f}")
            if violations:
                failures.append(f"{case}: {path} closed in {violations} cycles that load data")
            if open_idle > IDLE_OPEN_SHARE:
                failures.append(f"{case}: {path} open with no load in {100 * open_idle:.1f}% of cycles, "
                                f"at most {100 * IDLE_OPEN_SHARE:.0f}% allowed")
            if case != "idle" and loads == 0:
                failures.append(f"{case}: {path} never loads, so the run checks nothing there")
        print(f"{case:9s} simulated in {seconds:.0f} s")

    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        print(f"{name}: FAIL ({len(failures)} faults, first: {failures[0]})")
        sys.exit(1)
    print(f"{name}: PASS (every gate open in every cycle that loads data and closed in all but "
          f"{100 * IDLE_OPEN_SHARE:.0f}% of the others, in {', '.join(results)})")


if __name__ == "__main__":
    main()
