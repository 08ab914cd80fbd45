#!/usr/bin/env python3
# ----------------------------------------------------------------------
# divider_copies.py
# Divider copies against the balanced count, from random starts
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, find_instance, instances, kit_models, reconnect, require, run_faults, \
    simulate, simulator_errors, verdict, write_flavour_cells

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "divider_copies_tb.sv")
KINDS = ("half", "quarter")
COPIES = ("u_clock_reset", "u_strip_clocks")
FAULT_COPY = "u_strip_clocks"
REGISTER = re.compile(r"(DFF|SDF)")
DONE = re.compile(r"^DIVIDER COPIES DONE checked (\d+) shift (\d+) mismatches (\d+)$", re.M)


# ----------------------------------------------------------------------
# Probes: count flops and every copy's divider flops, found by name
# ----------------------------------------------------------------------
def output_pin(name, master, pins):
    if not REGISTER.match(master):
        raise CannotRun(f"{name} is a {master}, not a register")
    if "QN" in pins:
        return "QN"
    if "Q" in pins:
        return "Q"
    raise CannotRun(f"{name} ({master}) has neither Q nor QN")


def find_flops(text):
    """Returns the count flops by kind and the copy flops as (unit, kind, name, pin)."""
    counts = {}
    copies = []
    for master, name, pins, _, _ in instances(text):
        count = re.fullmatch(r"u_clock_reset\.count_(half|quarter)_q(\$\S*)?", name)
        if count:
            if count.group(1) in counts:
                raise CannotRun(f"two flops hold count_{count.group(1)}_q: {counts[count.group(1)][0]}, {name}")
            counts[count.group(1)] = (name, output_pin(name, master, pins))
        copy = re.fullmatch(r"(\w+)\.divider_(half|quarter)_q(\$\S*)?", name)
        if copy:
            copies.append((copy.group(1), copy.group(2), name, output_pin(name, master, pins)))

    for kind in KINDS:
        if kind not in counts:
            raise CannotRun(f"balanced count flop u_clock_reset.count_{kind}_q not found by name")
    for unit in COPIES:
        for kind in KINDS:
            if not any(found[:2] == (unit, kind) for found in copies):
                raise CannotRun(f"divider flop {unit}.divider_{kind}_q not found by name")
    return counts, sorted(copies)


def value(name, pin):
    invert = "~" if pin == "QN" else ""
    return f"{invert}dut.\\{name} .{pin}"


def probe_lines(counts, copies):
    lines = [f"localparam int PROBES = {len(copies)};",
             "wire [PROBES-1:0] copy;",
             "wire [PROBES-1:0] reference;"]
    for kind in KINDS:
        lines.append(f"assign count_{kind} = {value(*counts[kind])};")
    for index, (_, kind, name, pin) in enumerate(copies):
        lines.append(f"assign copy[{index}] = {value(name, pin)};")
        lines.append(f"assign reference[{index}] = count_{kind};")
    return lines


def read_log(log, code, errors=None):
    """Faults of one start's log, and its counts (checked, shift, mismatches) where the harness closed it."""
    faults, done = run_faults(log, code, DONE, errors)
    counts = tuple(int(group) for group in done.groups()) if done else None
    if counts and counts[2] and not faults:
        faults.append(f"{counts[2]} mismatches")
    return faults, counts


def judge_log(log, code, errors=None):
    return read_log(log, code, errors)[0]


# ----------------------------------------------------------------------
# Faults: one strip copy flop loses the clear and the hold, in a copy
# ----------------------------------------------------------------------
def plant_fault(text, fault, counts, copies):
    name, pin = next((name, pin) for unit, kind, name, pin in copies if (unit, kind) == (FAULT_COPY, "half"))
    _, pins, _, _ = find_instance(text, name)
    if fault == "own":
        if pin != "QN":
            raise CannotRun(f"{name} has no QN to feed back")
        return reconnect(text, name, "D", pins["QN"]), \
            f"D of {name} fed from its own QN, so it toggles through reset and shift"
    count_name, count_pin = counts["half"]
    if count_pin != "QN":
        raise CannotRun(f"{count_name} has no QN, the count's unheld next state")
    _, count_pins, _, _ = find_instance(text, count_name)
    return reconnect(text, name, "D", count_pins["QN"]), \
        f"D of {name} fed from QN of {count_name}, the next state without clear or hold"


def main():
    parser = argparse.ArgumentParser(description="divider copies against the balanced count at the top")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the top")
    parser.add_argument("--partition-netlist", required=True, help="partition netlist linked under the top")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--starts", nargs="+", default=["x", "1", "2", "3", "4"],
                        help="x for a four-state start from X, or a seed for a random two-state start")
    parser.add_argument("--fault", choices=["own", "unheld"],
                        help="feed D of the strip's half-rate copy flop from its own QN, or from the "
                        "count's unheld next state, in a copy")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = "divider_copies nabeul_fem" + (" (planted fault)" if args.fault else "")

    runs = []
    try:
        errors = simulator_errors()
        os.makedirs(args.work, exist_ok=True)
        for start in args.starts:
            if start != "x" and not start.isdigit():
                raise CannotRun(f"start {start} is neither x nor a seed")
        text = open(require(args.netlist)).read()
        counts, copies = find_flops(text)
        with open(os.path.join(args.work, "divider_probes.svh"), "w") as out:
            out.write("\n".join(probe_lines(counts, copies)) + "\n")

        design = [args.netlist, args.partition_netlist]
        fault_note = None
        if args.fault:
            text, fault_note = plant_fault(text, args.fault, counts, copies)
            design[0] = os.path.join(args.work, "faulty.v")
            with open(design[0], "w") as out:
                out.write(text)

        flavours = write_flavour_cells(design, args.cell_models, os.path.join(args.work, "flavour_cells.v"))
        files = kit_models(args.cell_models) + [flavours] + args.macro_model + design + [HARNESS]
        for start in args.starts:
            random_start = None if start == "x" else ("nabeul_fem", int(start))
            log_path = os.path.join(args.work, f"start_{start}.log")
            code, log, seconds = simulate(files, "divider_copies_tb", log_path,
                                          plusargs=[f"+incdir+{os.path.abspath(args.work)}"],
                                          gates=True, seed=1 if start == "x" else int(start),
                                          timeout=args.timeout, random_start=random_start)
            runs.append((start, code, log, seconds, log_path))
    except (CannotRun, OSError, ValueError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    # ------------------------------------------------------------------
    # Each start: every compared cycle equal, and the run complete
    # ------------------------------------------------------------------
    failures = []
    details = [f"probe {index}: {name} against u_clock_reset.count_{kind}_q"
               for index, (_, kind, name, _) in enumerate(copies)]
    cycles = 0
    for start, code, log, seconds, log_path in runs:
        label = "from X" if start == "x" else f"seed {start}"
        faults, counts = read_log(log, code, errors)
        failures += [f"{label}: {line}" for line in faults]
        if faults:
            failures.append(f"{label}: see {log_path}")
        if not counts:
            continue
        checked, shifted, mismatches = counts
        cycles += checked
        begun = re.search(r"START count (\S+) copies (\S+)", log)
        begun = f"start count {begun.group(1)}, copies {begun.group(2)}" if begun else "start not printed"
        details.append(f"{label:8s} {begun}, {checked} cycles compared ({shifted} in shift), "
                       f"{mismatches} mismatches, {seconds:.0f} s")

    if fault_note:
        details.append(f"planted fault: {fault_note}")
    verdict(name, failures, details)
    seeds = [start for start in args.starts if start != "x"]
    starts = (["X"] if "x" in args.starts else []) + ([f"{len(seeds)} random seeds"] if seeds else [])
    print(f"{name}: PASS ({len(copies)} copy flops equal the balanced count in {cycles} cycles from "
          f"{' and '.join(starts)}, through reset, release, shift entry, shift and exit)")


if __name__ == "__main__":
    main()
