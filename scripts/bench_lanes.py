#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_lanes.py
# Every testbench run with two FFT lanes
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, bench_faults, kit_models, simulate, simulator_errors, verdict

WRAPPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lanes_bench.sv")
LANES = 2
RECORD_CYCLES = 64 // LANES
ELABORATED = 7
FIGURE_RUN = "+test=workload"


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def check_run(plusargs, code, log, errors=None):
    """Faults of one run; the workload also owes its figures."""
    failures = []
    figures = dict(re.findall(r"^FIGURE (\w+) (.+)$", log, re.M))
    name = run_name(plusargs)

    elaborated = figures.get("elaborated_fft_lanes", "").split()
    if elaborated != [str(LANES)] * ELABORATED:
        failures.append(f"{name}: design elaborated with {elaborated or 'no'} lanes")
    failures += [f"{name}: {fault}" for fault in bench_faults(log, code, errors)]

    if plusargs == FIGURE_RUN:
        if figures.get("fft_lanes") != str(LANES):
            failures.append(f"{name}: fft_lanes {figures.get('fft_lanes', 'missing')}, expected {LANES}")
        try:
            if abs(float(figures.get("record_cycles", "nan")) - RECORD_CYCLES) > 0.01:
                raise ValueError
        except ValueError:
            failures.append(f"{name}: record_cycles {figures.get('record_cycles', 'missing')}, "
                            f"expected {RECORD_CYCLES}")
    return failures, figures


def judge_log(log, code, errors=None):
    """Faults of a workload run's log."""
    return check_run(FIGURE_RUN, code, log, errors)[0]


def main():
    parser = argparse.ArgumentParser(description="testbench runs at two FFT lanes")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--run", action="append", help="plusargs of one run (default: every run of the design)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = f"bench_lanes at {LANES} lanes"

    failures = []
    details = []
    try:
        errors = simulator_errors()
        os.makedirs(args.work, exist_ok=True)
        design = json.load(open(args.design))
        runs = args.run or design["bench"]["plusargs"]
        if FIGURE_RUN not in runs:
            raise ValueError(f"no {FIGURE_RUN} run to give the figures")
        files = kit_models(args.cell_models) + design["files"] + design["bench"]["files"] + [WRAPPER]
        for plusargs in runs:
            log_path = os.path.join(args.work, run_name(plusargs) + ".log")
            code, log, seconds = simulate(files, "lanes_bench", log_path, plusargs=plusargs.split(),
                                          timeout=args.timeout)
            run_failures, figures = check_run(plusargs, code, log, errors)
            failures += run_failures
            shown = {key: value for key, value in figures.items() if key != "elaborated_fft_lanes"}
            details.append(f"{run_name(plusargs):22} {'FAIL' if run_failures else 'pass'} in {seconds:.0f} s"
                           + (f"  {shown}" if shown else ""))
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    verdict(name, failures, details)
    print(f"{name}: PASS ({len(runs)} runs, fft_lanes {LANES}, record_cycles {RECORD_CYCLES})")


if __name__ == "__main__":
    main()
