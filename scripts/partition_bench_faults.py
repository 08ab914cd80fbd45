#!/usr/bin/env python3
# ----------------------------------------------------------------------
# partition_bench_faults.py
# Partition testbench on its RTL and planted faults
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, bench_faults, kit_models, require, simulate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FAILING_LINE = re.compile(r"^(ERROR \S+, cycle .*|RULE FAIL .*)$", re.M)


def read_faults(path):
    """Lines of 'patch  text', two spaces or more apart."""
    faults = []
    for number, line in enumerate(open(require(path)), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = re.split(r"\s{2,}", line)
        if len(parts) != 2:
            raise CannotRun(f"{path}:{number}: expected a patch and a text, got '{line}'")
        faults.append((os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(path)), parts[0])), parts[1]))
    if not faults:
        raise CannotRun(f"{path} lists no fault")
    return faults


def design_files(design, work, name, patch):
    """The design's files, with rtl/ taken from a copy that the patch changed."""
    copy = os.path.join(work, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    if patch:
        result = subprocess.run(["patch", "-p1", "-s", "-d", copy, "-i", require(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [os.path.join(copy, path) if path.startswith("rtl/") else os.path.join(ROOT, path)
            for path in design["files"]]


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def run_case(design, files, work, name, runs):
    """(plusargs, faults of the run, failing lines) of every run."""
    results = []
    for plusargs in runs:
        log_path = os.path.join(work, name, run_name(plusargs) + ".log")
        code, log, _ = simulate(files, design["bench"]["top"], log_path,
                                plusargs=plusargs.split() + ["+period_ns=0.888889"], timeout=600)
        results.append((plusargs, bench_faults(log, code), FAILING_LINE.findall(log)))
    return results


def main():
    parser = argparse.ArgumentParser(description="partition testbench on its RTL and planted faults")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", "tributary.json"))
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--faults", required=True, help="list of RTL patches and a text each must fail with")
    parser.add_argument("--run", action="append", help="plusargs of one run (default: every run of the bench)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    name = "partition bench faults"

    try:
        design = json.load(open(args.design))
        runs = args.run or design["bench"]["plusargs"]
        models = kit_models(args.cell_models)
        bench = [require(os.path.join(ROOT, path)) for path in design["bench"]["files"]]
        faults = read_faults(args.faults)
        os.makedirs(args.work, exist_ok=True)
        cases = [("rtl", None)] + [(os.path.splitext(os.path.basename(patch))[0], patch) for patch, _ in faults]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run_case, design, models + design_files(design, args.work, label, patch) + bench,
                                args.work, label, runs)
                    for label, patch in cases]
            outcomes = [job.result() for job in jobs]
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    failures = []
    clean = outcomes[0]
    for plusargs, run_faults, _ in clean:
        if run_faults:
            failures.append(f"rtl, {run_name(plusargs)}: {run_faults[0]}")
    print(f"{'rtl':28} {'FAIL' if failures else 'pass'} in {len(clean)} runs")

    # Each fault fails some run with a line that holds its text
    for (label, _), (_, text), outcome in zip(cases[1:], faults, outcomes[1:]):
        failed = [run_name(plusargs) for plusargs, run_faults, _ in outcome if run_faults]
        lines = [line for _, run_faults, found in outcome if run_faults for line in found]
        matched = [line for line in lines if text in line]
        if not failed:
            failures.append(f"{label}: every run passes")
        elif not matched:
            failures.append(f"{label}: no failing line holds '{text}'")
        shown = matched[0] if matched else (lines[0] if lines else "no failing line")
        print(f"{label:28} runs failed: {len(failed)} of {len(runs)} ({', '.join(failed) or 'none'}); {shown}")

    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        print(f"{name}: FAIL ({len(failures)} faults, first: {failures[0]})")
        sys.exit(1)
    print(f"{name}: PASS (the RTL passes {len(runs)} runs, {len(faults)} faults refused)")


if __name__ == "__main__":
    main()
