#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_xcheck.py
# Four-state reset simulation of the control outputs
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, instances, kit_models, reconnect, require, run_faults, simulate, \
    simulator_errors, verdict, write_flavour_cells

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck_tb.sv")
DONE = re.compile(r"^RESET TRACE DONE$", re.M)

RESET_CYCLES = 20
TOP_REGISTER_LIMIT = 4
CONFIG_READY_LIMIT = 128

# Control outputs and their values while in reset
CONTROL = {
    "nabeul_fem": {"tap_hold": "1", "cfg_ready": "0", "rpt_valid": "0"},
    "tributary":  {"bin_valid": "0", "moment_dc": "0" * 26, "moment_power": "0" * 39},
}

# Outputs qualified by a valid flag, traced for the report only
QUALIFIED = {
    "nabeul_fem": ["rpt_data"],
    "tributary":  ["bin_index", "bin_slot", "bin_set", "bin_first", "bin_last", "bin_data"],
}

DRIVER_PINS = ("Y", "QN", "Q")


# ----------------------------------------------------------------------
# Fault: the register behind an output port loses its reset
# ----------------------------------------------------------------------
def cut_output_reset(text, port):
    drivers = {}
    cells = {}
    for master, name, pins, _, _ in instances(text):
        cells[name] = (master, pins)
        for pin in DRIVER_PINS:
            if pin in pins:
                drivers[pins[pin]] = name
    net = port
    for _ in range(16):
        if net not in drivers:
            raise CannotRun(f"no driver found for net {net} behind port {port}")
        name = drivers[net]
        master, pins = cells[name]
        if re.match(r"(SDFH|DFFHQN)", master):
            return reconnect(text, name, "D", pins["QN"]), \
                f"D of {name} (drives {port}) fed from its own QN, so reset cannot reach it"
        if not re.match(r"(BUF|INV|HB)", master):
            raise CannotRun(f"{port} is driven through {master} {name}, not a register")
        net = pins["A"]
    raise CannotRun(f"no register found behind port {port}")


def judge_log(log, code, errors=None):
    """Faults of the harness's log: the simulator's errors and exit, and its closing line."""
    return run_faults(log, code, DONE, errors)[0]


def parse_trace(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        rows.append((int(fields[0]), dict(field.split("=", 1) for field in fields[1:])))
    return rows


def known(value):
    return re.fullmatch(r"[01]+", value) is not None


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of one level")
    parser.add_argument("--level", required=True, choices=sorted(CONTROL))
    parser.add_argument("--netlist", help="gate-level netlist of the level")
    parser.add_argument("--partition-netlist", help="partition netlist linked under the top")
    parser.add_argument("--rtl", nargs="+", help="RTL files instead of a netlist")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", help="PORT: cut the reset of the register behind an output in a copy")
    parser.add_argument("--skip-reset", action="store_true", help="never assert the reset")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    view = "RTL" if args.rtl else "netlist"
    name = f"reset_xcheck {args.level} {view}"
    if args.fault or args.skip_reset:
        name += " (planted fault)"

    try:
        errors = simulator_errors()
        if bool(args.rtl) == bool(args.netlist):
            raise CannotRun("give exactly one of --netlist and --rtl")
        os.makedirs(args.work, exist_ok=True)
        top = args.level == "nabeul_fem"
        fault_note = None

        if args.netlist:
            design = [args.netlist]
            if top:
                if not args.partition_netlist:
                    raise CannotRun("the top netlist needs --partition-netlist")
                design.append(args.partition_netlist)
            if args.fault:
                text, fault_note = cut_output_reset(open(require(args.netlist)).read(), args.fault)
                design[0] = os.path.join(args.work, "faulty.v")
                with open(design[0], "w") as out:
                    out.write(text)
            flavours = write_flavour_cells(design, args.cell_models, os.path.join(args.work, "flavour_cells.v"))
            files = kit_models(args.cell_models) + [flavours] + args.macro_model + design + [HARNESS]
        else:
            if args.fault:
                raise CannotRun("--fault edits a netlist")
            files = kit_models(args.cell_models) + args.macro_model + args.rtl + [HARNESS]

        trace_path = os.path.join(args.work, "trace.txt")
        if os.path.exists(trace_path):
            os.remove(trace_path)
        plusargs = [f"+trace={os.path.abspath(trace_path)}"]
        if args.skip_reset:
            plusargs.append("+skip_reset")
            fault_note = "reset never asserted"
        code, log, seconds = simulate(files, "reset_xcheck_tb", os.path.join(args.work, "simulation.log"),
                                      plusargs=plusargs, defines=["RESET_TOP"] if top else [],
                                      gates=bool(args.netlist), timeout=args.timeout)
    except (CannotRun, OSError, ValueError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    failures = judge_log(log, code, errors)
    if failures:
        failures.append(f"see {args.work}/simulation.log")
    if not os.path.exists(trace_path):
        verdict(name, failures or ["no trace written"])
    rows = parse_trace(trace_path)
    if not rows or rows[-1][0] < RESET_CYCLES + 100:
        failures.append("trace ends too early")
        verdict(name, failures)

    # ------------------------------------------------------------------
    # Control outputs: reset value in reset, known from then on
    # ------------------------------------------------------------------
    details = [f"rst_n low from before the first clk_fast edge for {RESET_CYCLES} cycles, released at cycle "
               f"{RESET_CYCLES}; cycles below are counted from the release"]
    for output, reset_value in CONTROL[args.level].items():
        values = [(cycle, row[output]) for cycle, row in rows]
        unknown = [cycle for cycle, value in values if cycle >= RESET_CYCLES and not known(value)]
        settled = next((cycle for cycle, value in values
                        if all(known(later) for when, later in values if when >= cycle)), None)
        in_reset = [value for cycle, value in values if TOP_REGISTER_LIMIT <= cycle < RESET_CYCLES] \
            if top else [value for cycle, value in values if cycle == RESET_CYCLES - 1]
        if unknown:
            failures.append(f"{output} unknown at {len(unknown)} cycles after release, "
                            f"first at release + {unknown[0] - RESET_CYCLES}")
        elif any(value != reset_value for value in in_reset) and not args.skip_reset:
            bad = next(value for value in in_reset if value != reset_value)
            limit = f"from cycle {TOP_REGISTER_LIMIT} of reset" if top else "at the end of reset"
            failures.append(f"{output} reads {bad} in reset {limit}, expected {reset_value}")
        if settled is None:
            note = "never known"
        else:
            note = f"known from release {settled - RESET_CYCLES:+d} (cycle {settled} after rst_n fell)"
        details.append(f"{output:13s} {note}")

    if top:
        ready = next((cycle for cycle, row in rows if cycle >= RESET_CYCLES and row["cfg_ready"] == "1"), None)
        if ready is None or ready - RESET_CYCLES > CONFIG_READY_LIMIT:
            failures.append(f"cfg_ready did not rise within {CONFIG_READY_LIMIT} cycles of release")
        else:
            details.append(f"cfg_ready rises at release + {ready - RESET_CYCLES}")

    for output in QUALIFIED[args.level]:
        settled = next((cycle for cycle, row in rows if all(known(later[output]) for when, later in rows
                                                                if when >= cycle)), None)
        note = "unknown to the end (qualified, not checked)" if settled is None \
            else f"known from release {settled - RESET_CYCLES:+d} (qualified, not checked)"
        details.append(f"{output:13s} {note}")

    if fault_note:
        details.append(f"planted fault: {fault_note}")
    details.append(f"simulated in {seconds:.0f} s")
    verdict(name, failures, details)
    print(f"{name}: PASS ({', '.join(CONTROL[args.level])} at their reset values in reset and known "
          f"through {rows[-1][0] - RESET_CYCLES} cycles after release)")


if __name__ == "__main__":
    main()
