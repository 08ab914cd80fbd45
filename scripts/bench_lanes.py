#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_lanes.py
# Workload run of the testbench with two FFT lanes
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, kit_models, simulate, verdict

WRAPPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lanes_bench.sv")
LANES = 2
RECORD_CYCLES = 64 // LANES


def main():
    parser = argparse.ArgumentParser(description="testbench workload run at two FFT lanes")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = f"bench_lanes {args.test} at {LANES} lanes"

    try:
        os.makedirs(args.work, exist_ok=True)
        design = json.load(open(args.design))
        files = kit_models(args.cell_models) + design["files"] + design["bench"]["files"] + [WRAPPER]
        code, log, seconds = simulate(files, "lanes_bench", os.path.join(args.work, "simulation.log"),
                                      plusargs=[f"+test={args.test}"], timeout=args.timeout)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    figures = dict(re.findall(r"^FIGURE (\w+) (.+)$", log, re.M))
    failures = []
    elaborated = figures.get("elaborated_fft_lanes", "").split()
    if elaborated != [str(LANES)] * 4:
        failures.append(f"partitions elaborated with {elaborated or 'no'} lanes")
    if "BENCH PASS" not in log:
        ending = re.findall(r"^BENCH FAIL.*$", log, re.M)
        failures.append(ending[0] if ending else f"testbench ended without a verdict, exit {code}")
    if figures.get("fft_lanes") != str(LANES):
        failures.append(f"testbench reports fft_lanes {figures.get('fft_lanes', 'missing')}, expected {LANES}")
    try:
        if abs(float(figures.get("record_cycles", "nan")) - RECORD_CYCLES) > 0.01:
            raise ValueError
    except ValueError:
        failures.append(f"record_cycles {figures.get('record_cycles', 'missing')}, expected {RECORD_CYCLES}")
    errors = [line.strip() for line in log.splitlines() if line.startswith("ERROR")]
    details = [f"{len(errors)} error lines, first: {errors[0] if errors else 'none'}",
               f"figures: {figures}", f"simulated in {seconds:.0f} s"]
    verdict(name, failures, details)
    print(f"{name}: PASS (fft_lanes {LANES}, record_cycles {RECORD_CYCLES})")


if __name__ == "__main__":
    main()
