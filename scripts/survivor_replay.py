#!/usr/bin/env python3
# ----------------------------------------------------------------------
# survivor_replay.py
# Replays a mutant proof's counterexample at the top's ports
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, bench_faults, kit_models, require, run_faults, simulate, \
    simulator_errors  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "scripts", "survivor_replay_tb.sv")

# Data inputs in the harness's order, after clk_fast and scan_clk
INPUTS = [
    ("rst_n", 1), ("tap_xi", 64), ("tap_xq", 64), ("tap_yi", 64), ("tap_yq", 64), ("tap_record_start", 1),
    ("cfg_valid", 1), ("cfg_data", 32), ("rpt_ready", 1), ("scan_en", 1), ("scan_mode", 1), ("scan_in", 40),
]
CLOCKS = ["clk_fast", "scan_clk"]
OUTPUTS = ["tap_hold", "cfg_ready", "rpt_valid", "rpt_data", "scan_out"]
PROBE = "rst_half_n"
DONE = re.compile(r"^SURVIVOR REPLAY DONE frames (\d+)$", re.M)

# Hold-timed model of the clk_fast to clk_half crossing in clock_reset.
# Sign-off meets hold on every clk_fast to clk_half path at the coinciding
# edges, so a clk_half register takes the value from before that clk_fast
# edge. Zero-delay simulation gives it the new value instead, so a delay
# on the launching register, shorter than a clk_fast cycle, restores the
# timed order in simulation.
TIMED_FILE = "rtl/top/clock_reset.sv"
TIMED_REGISTER = "soft_transform_early"
TIMED_DELAY_NS = 0.2

# Planted fault: tap_hold low in reset, in the mutated copy
FAULT_FILE = "rtl/top/scheduler_capture.sv"
FAULT_FROM = "tap_hold <= 1'b1;"
FAULT_TO = "tap_hold <= 1'b0;"


# ----------------------------------------------------------------------
# Counterexample frames from the proof's trace
# ----------------------------------------------------------------------
def read_trace(path):
    """Returns the frames of each scope as {scope: [{signal: value}]} and the comment."""
    codes = {}
    scope = None
    comment = ""
    frames = []
    current = {}
    started = False
    with open(require(path)) as text:
        for line in text:
            if line.startswith("$comment"):
                comment = line.replace("$comment", "").replace("$end", "").strip().split(": ", 1)[-1]
            elif line.startswith("$scope"):
                scope = line.split()[2]
            elif line.startswith("$var"):
                words = line.split()
                codes.setdefault(words[3], []).append((scope, " ".join(words[4:-1])))
            elif line.startswith("#"):
                if started:
                    frames.append(dict(current))
                started = True
            elif line.strip() and not line.startswith("$"):
                word = line.strip()
                if word[0] == "b":
                    value, code = word[1:].split()
                else:
                    value, code = word[0], word[1:]
                current[code] = value
    if not started:
        raise CannotRun(f"{path} holds no frames")
    frames.append(dict(current))

    scoped = {}
    for index, values in enumerate(frames):
        for code, value in values.items():
            for scope, signal in codes.get(code, []):
                scoped.setdefault(scope, [dict() for _ in frames])[index][signal] = value
    return scoped, comment


def port_bits(frame, name, width):
    if width == 1:
        if name not in frame:
            raise CannotRun(f"input {name} missing from the trace")
        return frame[name]
    bits = []
    for bit in range(width - 1, -1, -1):
        key = f"{name}[{bit}]"
        if key not in frame:
            raise CannotRun(f"input bit {key} missing from the trace")
        bits.append(frame[key])
    return "".join(bits)


def frame_lines(scoped):
    for scope in ("golden", "candidate"):
        if scope not in scoped:
            raise CannotRun(f"the trace has no {scope} scope")
    golden, candidate = scoped["golden"], scoped["candidate"]
    names = CLOCKS + [name for name, _ in INPUTS]
    widths = dict(INPUTS, clk_fast=1, scan_clk=1)
    lines = []
    for index, (left, right) in enumerate(zip(golden, candidate)):
        values = [port_bits(left, name, widths[name]) for name in names]
        if values != [port_bits(right, name, widths[name]) for name in names]:
            raise CannotRun(f"the two designs' inputs differ in frame {index}")
        line = "".join(values)
        if not re.fullmatch(r"[01]+", line):
            raise CannotRun(f"frame {index} holds an input that is neither 0 nor 1")
        lines.append(line)
    return lines


# ----------------------------------------------------------------------
# Designs: original, mutated, and their hold-timed copies
# ----------------------------------------------------------------------
def copy_rtl(work, name, patch=None, timed=False, fault=False):
    copy = os.path.join(work, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    if patch:
        with open(patch) as text:
            subprocess.run(["patch", "-s", "-p1"], stdin=text, cwd=copy, check=True)
    if timed:
        edit(copy, TIMED_FILE, rf"\b({TIMED_REGISTER}\s*<=)\s*", rf"\1 #({TIMED_DELAY_NS}) ")
    if fault:
        edit(copy, FAULT_FILE, re.escape(FAULT_FROM), FAULT_TO)
    return copy


def edit(copy, path, pattern, replacement):
    full = os.path.join(copy, path)
    text, count = re.subn(pattern, replacement, open(full).read())
    if count == 0:
        raise CannotRun(f"{path}: nothing matches {pattern}")
    with open(full, "w") as out:
        out.write(text)


def sources(design_files, copy):
    return [os.path.join(copy if copy and path.startswith("rtl/") else ROOT, path) for path in design_files]


def read_replay(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if fields:
            rows.append(dict(field.split("=", 1) for field in fields[1:]))
    return rows


def judge_log(log, code, frames=None, errors=None):
    """Faults of one replay's log: the simulator's errors and exit, and the harness's closing line."""
    faults, done = run_faults(log, code, DONE, errors)
    if done and frames is not None and int(done.group(1)) != frames:
        faults.append(f"the harness replayed {done.group(1)} frames of {frames}")
    return faults


def first_differences(original, mutated, names):
    found = {}
    for frame, (left, right) in enumerate(zip(original, mutated)):
        for name in names:
            if left[name] != right[name] and name not in found:
                found[name] = (frame, left[name], right[name])
    return found


def describe(found):
    return ", ".join(f"{name} from frame {frame} ({left} against {right})"
                     for name, (frame, left, right) in sorted(found.items(), key=lambda item: item[1][0]))


def main():
    parser = argparse.ArgumentParser(description="replay a mutant proof's counterexample on the top's RTL")
    parser.add_argument("--trace", required=True, help="the proof's trace of the difference (VCD)")
    parser.add_argument("--report", help="the proof's report.json, for its verdict")
    parser.add_argument("--verdict", help="the verdict that the proof must have given, with --report")
    parser.add_argument("--patch", required=True, help="the mutant, as a patch of the RTL")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--starts", nargs="+", default=["x", "1", "2", "3"],
                        help="x for a four-state start from X, or a seed for a random two-state start")
    parser.add_argument("--extra-cycles", type=int, default=1000,
                        help="clk_fast cycles after the counterexample, with its last inputs held")
    parser.add_argument("--bench", action=argparse.BooleanOptionalAction, default=True,
                        help="also run every case of the testbench, unchanged, on the four designs")
    parser.add_argument("--fault", action="store_true", help="also drive tap_hold low in reset in the mutant")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    survivor = os.path.basename(args.patch).replace(".patch", "")
    name = f"survivor_replay {survivor}" + (" (planted fault)" if args.fault else "")

    runs = []
    bench = []
    try:
        errors = simulator_errors()
        for start in args.starts:
            if start != "x" and not start.isdigit():
                raise CannotRun(f"start {start} is neither x nor a seed")
        proof = ""
        if args.verdict and not args.report:
            raise CannotRun("--verdict needs the proof's --report")
        if args.report:
            report = json.load(open(require(args.report)))
            proof = f"{report['verdict']}: {report['why']}"
            if args.verdict and report["verdict"] != args.verdict:
                raise CannotRun(f"the proof ended {report['verdict']}, not {args.verdict} ({report['why']})")
        os.makedirs(args.work, exist_ok=True)
        scoped, comment = read_trace(args.trace)
        lines = frame_lines(scoped)
        width = int(re.search(r"DATA_WIDTH = (\d+);", open(require(HARNESS)).read()).group(1))
        if len(lines[0]) != width + len(CLOCKS):
            raise CannotRun(f"frames of {len(lines[0])} bits, the harness takes {width + len(CLOCKS)}")
        frame_file = os.path.join(args.work, "frames.mem")
        with open(frame_file, "w") as out:
            out.write("\n".join(lines) + "\n")

        design = json.load(open(os.path.join(ROOT, "design.json")))
        models = kit_models(args.cell_models)
        copies = {
            ("zero-delay", "original"): None,
            ("zero-delay", "mutant"): copy_rtl(args.work, "mutant", args.patch, fault=args.fault),
            ("hold-timed", "original"): copy_rtl(args.work, "original_timed", timed=True),
            ("hold-timed", "mutant"): copy_rtl(args.work, "mutant_timed", args.patch, timed=True, fault=args.fault),
        }
        for (timing, role), copy in copies.items():
            files = models + sources(design["files"], copy) + [HARNESS]
            for start in args.starts:
                label = f"{timing}_{role}_{start}"
                trace_path = os.path.join(args.work, f"{label}.txt")
                if os.path.exists(trace_path):
                    os.remove(trace_path)
                plusargs = [f"+frames={os.path.abspath(frame_file)}", f"+count={len(lines)}",
                            f"+extra={2 * args.extra_cycles}", f"+trace={os.path.abspath(trace_path)}"]
                code, log, seconds = simulate(files, "survivor_replay_tb", os.path.join(args.work, f"{label}.log"),
                                              plusargs=plusargs, seed=1 if start == "x" else int(start),
                                              timeout=args.timeout,
                                              random_start=None if start == "x" else ("nabeul_fem", int(start)))
                faults = judge_log(log, code, len(lines) + 2 * args.extra_cycles, errors)
                if faults:
                    raise CannotRun(f"{label}: {faults[0]}, see {args.work}/{label}.log")
                if not os.path.exists(trace_path):
                    raise CannotRun(f"{label} wrote no trace, see {args.work}/{label}.log")
                rows = read_replay(trace_path)
                if len(rows) != len(lines) + 2 * args.extra_cycles:
                    raise CannotRun(f"{label} traced {len(rows)} frames of {len(lines) + 2 * args.extra_cycles}")
                runs.append((timing, role, start, rows, seconds))

            # The testbench's own cases, as the sign-off runs them
            if args.bench:
                bench_files = models + sources(design["files"], copy) + \
                    [os.path.join(ROOT, path) for path in design["bench"]["files"]]
                for plusargs in design["bench"]["plusargs"]:
                    case = plusargs.replace("+", "").replace("=", "_").replace(" ", "_")
                    label = f"bench_{timing}_{role}_{case}"
                    code, log, seconds = simulate(bench_files, design["bench"]["top"],
                                                  os.path.join(args.work, f"{label}.log"),
                                                  plusargs=plusargs.split(), timeout=args.timeout)
                    bench.append((timing, role, plusargs, not bench_faults(log, code, errors), seconds))
    except (CannotRun, OSError, ValueError, KeyError, AttributeError, subprocess.CalledProcessError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    # ------------------------------------------------------------------
    # Original against mutant, output by output, in every frame
    # ------------------------------------------------------------------
    print(f"counterexample: {comment}, {len(lines)} frames of half a clk_fast cycle from the start of reset")
    if proof:
        print(f"proof: {proof}")
    print(f"replayed with {args.extra_cycles} clk_fast cycles more, the last inputs held")
    print(f"{'timing':11s} {'start':6s} {'outputs':60s} {'partition rst_half_n'}")
    changed = []
    results = {(timing, role, start): rows for timing, role, start, rows, _ in runs}
    for timing in ("zero-delay", "hold-timed"):
        for start in args.starts:
            original = results[(timing, "original", start)]
            mutated = results[(timing, "mutant", start)]
            outputs = first_differences(original, mutated, OUTPUTS)
            probe = first_differences(original, mutated, [PROBE])
            output_text = describe(outputs) if outputs else f"equal in all {len(original)} frames"
            probe_text = describe(probe) if probe else "equal"
            print(f"{timing:11s} {start:6s} {output_text:60s} {probe_text}")
            if outputs:
                changed.append(f"{timing}, start {start}: {describe(outputs)}")

    # ------------------------------------------------------------------
    # Testbench cases on each design
    # ------------------------------------------------------------------
    cannot = []
    if bench:
        cases = list(dict.fromkeys(plusargs for _, _, plusargs, _, _ in bench))
        print(f"testbench, {len(cases)} cases unchanged: {'timing':11s} {'design':9s} {'passed':>6s}  failed")
        for timing in ("zero-delay", "hold-timed"):
            for role in ("original", "mutant"):
                rows = [(plusargs, passed) for when, who, plusargs, passed, _ in bench if (when, who) == (timing, role)]
                failed = [plusargs.replace("+test=", "") for plusargs, passed in rows if not passed]
                print(f"{'':36s}{timing:11s} {role:9s} {len(rows) - len(failed):6d}  {' '.join(failed) or '-'}")
                if role == "original" and failed:
                    cannot.append(f"the {timing} original fails the testbench ({' '.join(failed)})")
                if role == "mutant" and failed:
                    changed.append(f"{timing}: the testbench fails on the mutant ({' '.join(failed)})")
    seconds = sum(seconds for *_, seconds in runs) + sum(seconds for *_, seconds in bench)
    print(f"simulated in {seconds:.0f} s ({len(runs)} replays, {len(bench)} testbench runs)")

    if cannot:
        print(f"{name}: FAIL (cannot judge: {cannot[0]})")
        sys.exit(2)
    if changed:
        for line in changed[:10]:
            print(f"  {line}")
        print(f"{name}: SEEN (the mutant changes the top's behaviour, first: {changed[0]})")
        sys.exit(1)
    print(f"{name}: UNSEEN (every top output equal in every frame of every replay"
          + (", and every testbench case passes on the mutant)" if bench else ")"))


if __name__ == "__main__":
    main()
