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
FAILING_LINE = re.compile(r"^(ERROR \S+, cycle .*|RULE FAIL .*|BENCH FAIL: .*)$", re.M)
BENCH_MESSAGE = re.compile(r"^ERROR \S+, cycle -?\d+: (.*)$")


def read_faults(path):
    """Lines of 'patch  text  [plusargs]', two spaces or more apart; a
    patch '-' leaves the RTL as it is."""
    faults = []
    for number, line in enumerate(open(require(path)), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = re.split(r"\s{2,}", line)
        if len(parts) not in (2, 3):
            raise CannotRun(f"{path}:{number}: expected a patch, a text and optional plusargs, got '{line}'")
        patch = None
        if parts[0] != "-":
            patch = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(path)), parts[0]))
        faults.append((patch, parts[1], parts[2] if len(parts) == 3 else ""))
    if not faults:
        raise CannotRun(f"{path} lists no fault")
    return faults


def fault_runs(runs, plusargs):
    """The bench's runs with the fault's plusargs added, or the fault's
    own run where those name a test or give a misspelt test plusarg."""
    if "+test=" in plusargs or "+tset=" in plusargs:
        return [plusargs]
    return [f"{run} {plusargs}".strip() for run in runs]


def holds(line, text):
    """A text that starts with 'ERROR: ' must begin the message of one of
    the bench's own ERROR lines; any other text may stand anywhere."""
    if text.startswith("ERROR: "):
        match = BENCH_MESSAGE.match(line)
        return bool(match) and match.group(1).startswith(text[len("ERROR: "):])
    return text in line


def fault_label(patch, plusargs, taken):
    """The patch's name, or 'input', with the fault's folder and other
    plusargs."""
    parts = [os.path.splitext(os.path.basename(patch))[0] if patch else "input"]
    for key, value in re.findall(r"\+(\w+)=(\S+)", plusargs):
        if key == "folder":
            parts.append(os.path.basename(value.rstrip("/")))
        elif not (key == "test" and value == "own_case"):
            parts.append(f"{key}_{value}")
    label = ".".join(parts)
    while label in taken:
        label += "+"
    taken.add(label)
    return label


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
        log_path = os.path.join(work, name, run_name(plusargs).replace("/", "_") + ".log")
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
        taken = {"rtl"}
        cases = [("rtl", None, runs)] + [(fault_label(patch, plusargs, taken), patch, fault_runs(runs, plusargs))
                                         for patch, _, plusargs in faults]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run_case, design, models + design_files(design, args.work, label, patch) + bench,
                                args.work, label, case_runs)
                    for label, patch, case_runs in cases]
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
    for (label, _, case_runs), (_, text, _), outcome in zip(cases[1:], faults, outcomes[1:]):
        failed = [run_name(plusargs) for plusargs, run_faults, _ in outcome if run_faults]
        lines = [line for _, run_faults, found in outcome if run_faults for line in found]
        matched = [line for line in lines if holds(line, text)]
        if text == "pass":
            if failed:
                failures.append(f"{label}: {failed[0]} fails, where every run must pass")
            shown = lines[0] if lines else "every run passes"
        else:
            if not failed:
                failures.append(f"{label}: every run passes")
            elif not matched:
                failures.append(f"{label}: no failing line holds '{text}'")
            shown = matched[0] if matched else (lines[0] if lines else "no failing line")
        names = ", ".join(failed) if len(failed) <= 3 else f"{failed[0]} and {len(failed) - 1} more"
        print(f"{label:28} runs failed: {len(failed)} of {len(case_runs)} ({names or 'none'}); {shown}")

    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        print(f"{name}: FAIL ({len(failures)} faults, first: {failures[0]})")
        sys.exit(1)
    refused = sum(1 for _, text, _ in faults if text != "pass")
    print(f"{name}: PASS (the RTL passes {len(runs)} runs, {refused} faults refused, "
          f"{len(faults) - refused} good inputs passed)")


if __name__ == "__main__":
    main()
