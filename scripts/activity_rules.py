#!/usr/bin/env python3
# ----------------------------------------------------------------------
# activity_rules.py
# Activity rules on the RTL, netlists and faults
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
from netlist_sim import CannotRun, kit_models, require, simulate, simulator_errors, write_flavour_cells
from tool_logs import matching

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RULE_FILES = ["tb/rules/activity_rules_pkg.sv", "tb/rules/partition_rules.sv", "tb/rules/unit_rules.sv",
              "tb/rules/activity_binds.sv"]
RULE_FAIL = re.compile(r"^RULE FAIL (.+?) in (\S+): (.*)$", re.M)
PRESENCE = re.compile(r"^RULES (.+?): (?:checked in (\d+) of 4 partitions|(not checked) in this run\b.*)$", re.M)
GROUPS = ["partition ports", "FFT activity enable", "moment activity enable", "record store word gates"]
RTL_PRESENCE = dict.fromkeys(GROUPS, 4)
NETLIST_PRESENCE = {"partition ports": 4, "FFT activity enable": 0, "moment activity enable": 0,
                    "record store word gates": 0}


PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n", re.M)


def logic_netlist(path, work):
    """A copy of a routed netlist without its tap, fill and decap cells,
    which have neither pins nor models."""
    text = open(require(path)).read()
    stripped, removed = PHYSICAL.subn("", text)
    if re.search(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7", stripped, re.M):
        raise CannotRun(f"{path}: a tap, fill or decap cell with pins")
    if not removed:
        return path
    copy = os.path.join(work, "netlists", path.replace(os.sep, "_"))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as out:
        out.write(stripped)
    return copy


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def read_faults(path):
    """Lines of 'patch  expected rules', two spaces or more apart, with the
    rules separated by commas, or 'none' where no rule is expected to fail."""
    faults = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = re.split(r"\s{2,}", line)
        if len(parts) != 2:
            raise ValueError(f"{path}:{number}: expected a patch and its rules, got '{line}'")
        patch, expected = parts
        rules = set() if expected == "none" else {rule.strip() for rule in expected.split(",")}
        faults.append((os.path.join(os.path.dirname(os.path.abspath(path)), patch), rules))
    if not faults:
        raise ValueError(f"{path} lists no fault")
    return faults


def judge_log(code, log):
    """The rules that failed, the bench's verdict and the rule groups that
    were built; a log with neither a verdict nor a rule failure can't be read."""
    errors, build_errors = simulator_errors()
    built = matching(log, [build_errors])
    if built:
        raise CannotRun(f"the simulator could not build the run: {built[0]}")
    rules = {match.group(1) for match in RULE_FAIL.finditer(log)}
    passed = re.search(r"^BENCH PASS$", log, re.M) and not re.search(r"^BENCH FAIL", log, re.M)
    if passed and code == 0 and not rules and not matching(log, [errors]):
        bench = "pass"
    elif re.search(r"^BENCH FAIL", log, re.M) or rules or matching(log, [errors]) or passed:
        bench = "fail"
    else:
        raise CannotRun(f"no verdict and no rule failure in the log (exit {code})")
    if code == 0 and rules:
        raise CannotRun("a rule failed but the simulator exited 0")
    presence = {match.group(1): 0 if match.group(3) else int(match.group(2)) for match in PRESENCE.finditer(log)}
    if set(presence) != set(GROUPS):
        raise CannotRun(f"the log reports rule groups {sorted(presence)}, expected {GROUPS}")
    return rules, bench, presence


def log_verdict(text, code):
    """Faults of one run that must pass, for the checks on saved logs."""
    try:
        rules, bench, _ = judge_log(code, text)
    except CannotRun as error:
        return [str(error)]
    if bench != "pass":
        return [f"bench {bench} with exit {code}, rules failed: {', '.join(sorted(rules)) or 'none'}"]
    return []


def patched_rtl(design, work, name, patch):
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


def run_case(design, files, work, name, runs, gates):
    os.makedirs(os.path.join(work, name), exist_ok=True)
    files = files + [os.path.join(ROOT, path) for path in design["bench"]["files"] + RULE_FILES]
    results = []
    for plusargs in runs:
        log_path = os.path.join(work, name, run_name(plusargs) + ".log")
        code, log, seconds = simulate(files, design["bench"]["top"], log_path, gates=gates,
                                      plusargs=plusargs.split() + ["+period_ns=0.888889"], timeout=600)
        try:
            rules, bench, presence = judge_log(code, log)
        except CannotRun as error:
            raise CannotRun(f"{name}, {run_name(plusargs)}: {error}, see {log_path}")
        results.append((plusargs, rules, bench, presence, seconds))
    return results


def judge_clean(name, outcome, expected_presence):
    failures = []
    for plusargs, rules, bench, presence, _ in outcome:
        if rules or bench != "pass":
            failures.append(f"{name}, {run_name(plusargs)}: bench {bench}, rules failed: "
                            f"{', '.join(sorted(rules)) or 'none'}")
        if presence != expected_presence:
            failures.append(f"{name}, {run_name(plusargs)}: rule groups {presence}, expected {expected_presence}")
    seconds = sum(result[4] for result in outcome)
    checked = ", ".join(group for group in GROUPS if expected_presence[group])
    return failures, f"{name:24} {'FAIL' if failures else 'pass'} in {len(outcome)} runs ({seconds:.0f} s); " \
                     f"checked: {checked}"


def main():
    parser = argparse.ArgumentParser(description="activity rules on the RTL, netlists and faults")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[], help="model of a bank macro")
    parser.add_argument("--partition-netlist", action="append", default=[],
                        help="partition netlist, run in the top's RTL")
    parser.add_argument("--top-netlist", action="append", default=[],
                        help="TOP:PARTITION pair of netlists, run together")
    parser.add_argument("--faults", help="list of RTL patches and the rules each must fail")
    parser.add_argument("--run", action="append", help="plusargs of one run (default: every run of the design)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    name = "activity rules"

    try:
        design = json.load(open(args.design))
        runs = args.run or design["bench"]["plusargs"]
        models = kit_models(args.cell_models)
        os.makedirs(args.work, exist_ok=True)
        top_rtl = [os.path.join(ROOT, path) for path in design["files"] if not path.startswith("rtl/tributary/")]

        # Clean cases: the RTL, then each netlist with the rule groups it can hold
        cases = [("rtl", models + patched_rtl(design, args.work, "rtl", None), False, RTL_PRESENCE)]
        for netlist in args.partition_netlist:
            label = f"partition {os.path.relpath(netlist, ROOT)}"
            netlist = logic_netlist(netlist, args.work)
            flavours = write_flavour_cells([netlist], args.cell_models,
                                           os.path.join(args.work, f"flavours_{len(cases)}.v"))
            cases.append((label,
                          models + [flavours, require(netlist)] + top_rtl, True, NETLIST_PRESENCE))
        for pair in args.top_netlist:
            top, partition = pair.split(":")
            label = f"top {os.path.relpath(top, ROOT)}"
            top, partition = logic_netlist(top, args.work), logic_netlist(partition, args.work)
            flavours = write_flavour_cells([top, partition], args.cell_models,
                                           os.path.join(args.work, f"flavours_{len(cases)}.v"))
            cases.append((label,
                          models + [flavours] + [require(path) for path in args.macro_model]
                          + [require(top), require(partition)], True, NETLIST_PRESENCE))

        faults = read_faults(args.faults) if args.faults else []
        fault_cases = [(os.path.splitext(os.path.basename(patch))[0], patch) for patch, _ in faults]

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            clean_jobs = [pool.submit(run_case, design, files, args.work, re.sub(r"\W+", "_", label), runs, gates)
                          for label, files, gates, _ in cases]
            fault_jobs = [pool.submit(run_case, design, models + patched_rtl(design, args.work, label, patch),
                                      args.work, label, runs, False)
                          for label, patch in fault_cases]
            clean_outcomes = [job.result() for job in clean_jobs]
            fault_outcomes = [job.result() for job in fault_jobs]
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    failures = []
    for (label, _, _, presence), outcome in zip(cases, clean_outcomes):
        case_failures, line = judge_clean(label, outcome, presence)
        failures += case_failures
        print(line)

    # Each fault fails exactly the rules listed for it
    for (patch, expected), (label, _), outcome in zip(faults, fault_cases, fault_outcomes):
        fired = set().union(*(rules for _, rules, _, _, _ in outcome))
        failed = sum(1 for result in outcome if result[2] == "fail")
        shown = ", ".join(sorted(fired)) or "none"
        print(f"{label:24} rules failed: {shown}; runs failed: {failed} of {len(runs)}")
        if fired != expected:
            failures.append(f"{label}: rules failed: {shown}, expected {', '.join(sorted(expected)) or 'none'}")

    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        print(f"{name}: FAIL ({len(failures)} faults, first: {failures[0]})")
        sys.exit(1)
    print(f"{name}: PASS ({len(cases)} designs, {len(faults)} faults as listed)")


if __name__ == "__main__":
    main()
