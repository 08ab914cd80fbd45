#!/usr/bin/env python3
# ----------------------------------------------------------------------
# partition_replay.py
# Partition pin replay files from the top's runs
# ----------------------------------------------------------------------
"""Writes the stimulus of the partition's own testbench from the top's runs.

Each run of the top-level testbench is simulated on the RTL with the
capture of tb/capture bound into the four partitions, under exactly the
plusargs that the sign-off gives the run. The capture of every copy becomes
tests/cases/partition/replay/CASE.COPY.hex, read with $readmemh into an array of
128-bit words.

Clock numbering
    clk_fast is 0 at time 0 and toggles every half period, so it rises at
    (n + 0.5) periods. Fast cycle n ends at the n-th rising edge, counted
    from 0, and the value of an input in cycle n is the value that the
    partition's boundary register samples at that edge. clk_half rises at
    the edges that end the cycles n with n % 2 == p and falls at the edges
    between them, so a clk_half cycle spans the fast cycles n - 1 and n.

Word 0, header
    [127:96] 32'h4E46_5250
    [95:64]  N, the run length in fast cycles (last clk_fast rising edge
             before the run's $finish, plus one)
    [63:32]  E, the number of entries that follow
    [31:0]   p, the parity of clk_half

Words 1 to E, entries, sorted by cycle, the first at cycle 0
    [127:96] fast cycle n from which the entry holds
    [95:80]  0
    [79]     record_power
    [78]     record_last
    [77]     record_first
    [76]     record_set
    [75:74]  record_slot
    [73]     record_buffer
    [72]     record_go
    [71]     rst_half_n
    [70]     0
    [69:67]  tap_word
    [66]     tap_buffer
    [65]     tap_write
    [64]     rst_fast_n
    [63:0]   tap_data while tap_write is 1, else 0

An entry holds from its cycle up to the next entry's. An entry is written in
every cycle in which a field differs from the cycle before and in every cycle
with tap_write high. The clk_half pins change only where a clk_half cycle
starts. Unknown values, which the top drives only before its reset acts,
are written as 0.

half_phase and the scan pins are not stored. half_phase is high in the
cycles n with n % 2 != p (interface specification, section 6.1), and the
scan pins are held at 0. The replaying testbench drives idle tap_data with a
fresh random word in every cycle with tap_write low.

The bench draws part of its stimulus from the simulator's random generator,
so a run's record timing can depend on the seed (with seed 2 the records of
reset_fit come two cycles later from cycle 18,900 on). The files hold the
runs of seed 1, which their comment lines name.

A file is refused when the run did not end in BENCH PASS, when clk_half
leaves the parity p in a cycle with rst_half_n high, when half_phase
differs from its rule in a cycle with either reset high, when a pin is
unknown after both resets have been high, when the run length differs
from the testbench's own cycle count, or when a boundary register took
another value than the capture recorded.
"""

import argparse
import filecmp
import json
import os
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import BENCH_VERDICT, CannotRun, bench_faults, kit_models, require, simulate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIES = ["xi", "xq", "yi", "yq"]
CAPTURE_FILES = ["tb/capture/partition_capture.sv", "tb/capture/capture_binds.sv"]
PERIOD_PLUSARG = "+period_ns=0.888889"
MAGIC = 0x4E465250

FAST_PINS = ["rst_fast_n", "half_phase", "tap_word", "tap_buffer", "tap_write", "tap_data"]
HALF_PINS = ["rst_half_n", "record_power", "record_last", "record_first", "record_set", "record_slot",
             "record_buffer", "record_go"]
HALF_WIDTHS = [1, 1, 1, 1, 1, 2, 1, 1]

FAST_LINE = re.compile(r"^F (\d+) ([01xz]{7}) ([0-9a-fxz]{16}|[0-9a-fA-FxXzZ]{16}) ([01xz]{9})$")
HALF_RISE = re.compile(r"^H (\d+) ([01xz]{9})$")
HALF_FALL = re.compile(r"^L (\d+)$")
CLOSING = re.compile(r"^END fast_edges (\d+) half_rises (\d+) half_falls (\d+) register_mismatches (\d+)$")
BENCH_CYCLES = re.compile(r"^note: (\d+) cycles, \d+ records sent", re.M)


class ReplayError(Exception):
    pass


# ----------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------
def run_case(design, models, work, case, seed):
    """One locked run with the capture bound in; the log goes beside the
    captures, which the capture writes itself."""
    capture = os.path.join(work, "capture")
    folder_file = os.path.join(work, "capture_folder.sv")
    files = models + [os.path.join(ROOT, path) for path in design["files"]] + [folder_file] \
        + [os.path.join(ROOT, CAPTURE_FILES[0])] \
        + [os.path.join(ROOT, path) for path in design["bench"]["files"]] \
        + [os.path.join(ROOT, CAPTURE_FILES[1])]
    log_path = os.path.join(capture, f"{case}.log")
    code, _, seconds = simulate(files, design["bench"]["top"], log_path, plusargs=[f"+test={case}", PERIOD_PLUSARG],
                                timeout=900, threads=1, seed=seed)
    with open(os.path.join(capture, f"{case}.exit"), "w") as out:
        out.write(f"{code}\n")
    return seconds


def capture_runs(design, models, work, cases, jobs, seed):
    capture = os.path.join(work, "capture")
    shutil.rmtree(capture, ignore_errors=True)
    os.makedirs(capture)

    # The capture's output folder, given as a package so that the run keeps
    # the sign-off's plusargs
    with open(os.path.join(work, "capture_folder.sv"), "w") as out:
        out.write("package partition_capture_pkg;\n")
        out.write(f'  localparam string FOLDER = "{os.path.abspath(capture)}";\n')
        out.write("endpackage\n")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        seconds = list(pool.map(lambda case: run_case(design, models, work, case, seed), cases))
    return dict(zip(cases, seconds))


# ----------------------------------------------------------------------
# Capture reading
# ----------------------------------------------------------------------
def bits(text):
    """Integer value of a binary or hex field and whether any digit is unknown."""
    if re.search(r"[xzXZ]", text):
        return None
    return int(text, 2 if len(text) != 16 else 16)


def judge_log(capture, case):
    log_path = os.path.join(capture, f"{case}.log")
    exit_path = os.path.join(capture, f"{case}.exit")
    if not os.path.isfile(log_path):
        raise ReplayError(f"missing file {log_path}")
    if not os.path.isfile(exit_path):
        raise ReplayError(f"missing file {exit_path}")
    text = open(log_path, errors="replace").read()
    try:
        code = int(open(exit_path).read().strip())
    except ValueError:
        raise ReplayError(f"{exit_path}: unparsed exit code")
    faults = bench_faults(text, code)
    verdicts = [match.group(1) for match in BENCH_VERDICT.finditer(text)]
    if not faults and verdicts[-1] != "PASS":
        faults.append(f"last verdict BENCH {verdicts[-1]}")
    if faults:
        raise ReplayError(f"{case}: the run did not end in BENCH PASS: {faults[0]}")
    counted = BENCH_CYCLES.findall(text)
    if len(counted) != 1:
        raise ReplayError(f"{case}: the log gives {len(counted)} cycle counts, expected 1")
    return int(counted[0])


def read_capture(path):
    """Fast samples, clk_half rises and falls by time, and the closing counts."""
    if not os.path.isfile(path):
        raise ReplayError(f"missing file {path}")
    fast, rises, falls = [], [], []
    closing = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if closing is not None:
            raise ReplayError(f"{path}:{number}: a line after the closing line")
        if line.startswith("#"):
            continue
        match = FAST_LINE.match(line)
        if match:
            fast.append((number, int(match.group(1)), match.group(2), match.group(3), match.group(4)))
            continue
        match = HALF_RISE.match(line)
        if match:
            rises.append((number, int(match.group(1)), match.group(2)))
            continue
        match = HALF_FALL.match(line)
        if match:
            falls.append((number, int(match.group(1))))
            continue
        match = CLOSING.match(line)
        if match:
            closing = [int(value) for value in match.groups()]
            continue
        raise ReplayError(f"{path}:{number}: unparsed line '{line[:60]}'")
    if closing is None:
        raise ReplayError(f"{path}: no closing line, so the run stopped early")
    if not fast:
        raise ReplayError(f"{path}: no clk_fast edge")
    return fast, rises, falls, closing


def split_half(text):
    """Fields of a clk_half sample, each an integer or None where unknown."""
    fields, start = [], 0
    for width in HALF_WIDTHS:
        fields.append(bits(text[start:start + width]))
        start += width
    return fields


# ----------------------------------------------------------------------
# Replay words
# ----------------------------------------------------------------------
def build_replay(path, cycles_in_log):
    fast, rises, falls, closing = read_capture(path)
    name = os.path.basename(path)

    # Cycle of each edge from its time, with the first rising edge at half a period
    half_period = fast[0][1]
    if half_period <= 0:
        raise ReplayError(f"{name}: first clk_fast edge at {half_period} ps")

    def cycle_of(number, moment, what):
        if moment % half_period or (moment // half_period) % 2 == 0:
            raise ReplayError(f"{name}:{number}: {what} at {moment} ps is not a rising clk_fast edge "
                              f"({2 * half_period} ps period)")
        return (moment // half_period - 1) // 2

    # Fast samples in cycle order, then the run length
    cycles = [cycle_of(number, moment, "clk_fast sample") for number, moment, _, _, _ in fast]
    for index in range(1, len(cycles)):
        if cycles[index] <= cycles[index - 1]:
            raise ReplayError(f"{name}:{fast[index][0]}: entries not sorted, cycle {cycles[index]} "
                              f"after cycle {cycles[index - 1]}")
    if cycles != list(range(len(cycles))):
        missing = next(n for n, cycle in enumerate(cycles) if cycle != n)
        raise ReplayError(f"{name}: clk_fast edge of cycle {missing} missing")
    length = len(fast)
    fast_edges, half_rises, half_falls, mismatches = closing
    if fast_edges != length or half_rises != len(rises) or half_falls != len(falls):
        raise ReplayError(f"{name}: the closing line counts {fast_edges}, {half_rises} and {half_falls} edges, "
                          f"the file holds {length}, {len(rises)} and {len(falls)}")
    if length != cycles_in_log:
        raise ReplayError(f"{name}: run length {length} differs from the testbench's {cycles_in_log} cycles")
    if mismatches:
        raise ReplayError(f"{name}: a boundary register took another value than the capture in "
                          f"{mismatches} edges")

    rise_at = {cycle_of(number, moment, "clk_half rise"): sample for number, moment, sample in rises}
    fall_at = {cycle_of(number, moment, "clk_half fall") for number, moment in falls}

    # clk_half pins by cycle: the sample at a clk_half rise holds in the
    # clk_half cycle that it ends. Where clk_half is stopped, the pins as
    # they stand at the clk_fast edge take its place.
    parity = next((cycle % 2 for cycle, sample in sorted(rise_at.items()) if sample[0] == "1"), None)
    if parity is None:
        raise ReplayError(f"{name}: no clk_half rise with rst_half_n high, so the parity is unknown")
    edge_half = [split_half(rise_at.get(cycle, fast[cycle][4])) for cycle in range(length)]
    half = []
    for cycle in range(length):
        edge = cycle if cycle % 2 == parity else cycle + 1
        half.append(edge_half[edge] if edge < length else edge_half[cycle - 1] if cycle else edge_half[cycle])

    # clk_half parity wherever rst_half_n is high
    for cycle in range(length):
        if half[cycle][0] != 1:
            continue
        rose, fell = cycle in rise_at, cycle in fall_at
        if (cycle % 2 == parity) != rose or (cycle % 2 != parity) != fell:
            raise ReplayError(f"{name}: clk_half {'rose' if rose else 'fell' if fell else 'held'} at the edge of "
                              f"cycle {cycle} with rst_half_n high, against parity {parity}")

    # Fast pins by cycle
    controls = [(bits(sample[2][0]), bits(sample[2][1]), bits(sample[2][2:5]), bits(sample[2][5]),
                 bits(sample[2][6]), bits(sample[3])) for sample in fast]

    # half_phase wherever a reset is high
    phase_differs_in_reset = 0
    for cycle in range(length):
        expected = 1 if cycle % 2 != parity else 0
        if controls[cycle][1] == expected:
            continue
        if controls[cycle][0] == 1 or half[cycle][0] == 1:
            raise ReplayError(f"{name}: half_phase is {fast[cycle][2][1]} in cycle {cycle} with a reset high, "
                              f"expected {expected}")
        phase_differs_in_reset += 1

    # Unknown pins, counted per pin, none after both resets have been high
    unknown = {pin: 0 for pin in FAST_PINS + HALF_PINS}
    fast_seen = half_seen = False
    for cycle in range(length):
        fast_seen |= controls[cycle][0] == 1
        half_seen |= half[cycle][0] == 1
        found = [pin for pin, value in zip(FAST_PINS, controls[cycle]) if value is None] \
            + [pin for pin, value in zip(HALF_PINS, half[cycle]) if value is None]
        for pin in found:
            unknown[pin] += 1
        if found and fast_seen and half_seen:
            raise ReplayError(f"{name}: {', '.join(found)} unknown in cycle {cycle}, after both resets were high")

    # Entries
    entries = []
    previous = None
    writes = 0
    for cycle in range(length):
        rst_fast, _, word, buffer, write, data = [value or 0 for value in controls[cycle]]
        rst_half, power, last, first, bank_set, slot, record_buffer, go = [value or 0 for value in half[cycle]]
        fields = (power << 15 | last << 14 | first << 13 | bank_set << 12 | slot << 10 | record_buffer << 9
                  | go << 8 | rst_half << 7 | word << 3 | buffer << 2 | write << 1 | rst_fast) << 64 \
            | (data if write else 0)
        writes += write
        if cycle == 0 or write or fields != previous:
            entries.append((cycle << 96) | fields)
        previous = fields
    order = [entry >> 96 for entry in entries]
    if order != sorted(set(order)) or order[0] != 0:
        raise ReplayError(f"{name}: entries not sorted by cycle from cycle 0")

    record_gos = sum(1 for cycle in range(length) if cycle % 2 == parity and half[cycle][7] == 1)
    resets = {}
    for label, values in (("fast", [c[0] for c in controls]), ("half", [h[0] for h in half])):
        falls_seen = sum(1 for a, b in zip(values, values[1:]) if a == 1 and b == 0)
        rises_seen = sum(1 for a, b in zip(values, values[1:]) if a != 1 and b == 1)
        resets[label] = (falls_seen, rises_seen)
    summary = {"length": length, "entries": len(entries), "parity": parity, "writes": writes,
               "record_go": record_gos, "resets": resets, "unknown": {k: v for k, v in unknown.items() if v},
               "phase_in_reset": phase_differs_in_reset, "period_ps": 2 * half_period}
    return entries, summary


def write_replay(path, case, copy, seed, entries, summary):
    with open(path, "w") as out:
        out.write("// Generated by scripts/partition_replay.py (make partition-replay-update); do not edit.\n")
        out.write(f"// Pins of u_tributary_{copy} in the top-level testbench's run +test={case}, "
                  f"simulator seed {seed}.\n")
        out.write(f"{MAGIC:08x}{summary['length']:08x}{len(entries):08x}{summary['parity']:08x}\n")
        for entry in entries:
            out.write(f"{entry:032x}\n")


# ----------------------------------------------------------------------
# Comparison with the committed copy
# ----------------------------------------------------------------------
def compare(generated, committed):
    names = sorted(name for name in os.listdir(generated) if name.endswith(".hex"))
    if not names:
        raise ReplayError(f"no replay file in {generated}")
    kept = sorted(name for name in os.listdir(committed) if name.endswith(".hex")) \
        if os.path.isdir(committed) else []
    differences = []
    for name in sorted(set(kept) - set(names)):
        differences.append(f"{name}: committed but not generated")
    for name in names:
        if name not in kept:
            differences.append(f"{name}: generated but not committed")
            continue
        if filecmp.cmp(os.path.join(generated, name), os.path.join(committed, name), shallow=False):
            continue
        new = open(os.path.join(generated, name)).read().splitlines()
        old = open(os.path.join(committed, name)).read().splitlines()
        line = next((n for n, (a, b) in enumerate(zip(new, old), 1) if a != b), min(len(new), len(old)) + 1)
        shown_new = new[line - 1] if line <= len(new) else "end of file"
        shown_old = old[line - 1] if line <= len(old) else "end of file"
        differences.append(f"{name}: first difference at line {line}: generated '{shown_new}', "
                           f"committed '{shown_old}'")
    return names, differences


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def generate(capture, out, cases, copies):
    os.makedirs(out, exist_ok=True)
    seed_path = os.path.join(capture, "seed")
    if not os.path.isfile(seed_path):
        raise ReplayError(f"missing file {seed_path}")
    seed = open(seed_path).read().strip()
    if not seed.isdigit():
        raise ReplayError(f"{seed_path}: unparsed seed '{seed}'")
    rows = []
    for case in cases:
        cycles_in_log = judge_log(capture, case)
        for copy in copies:
            entries, summary = build_replay(os.path.join(capture, f"{case}.{copy}.capture"), cycles_in_log)
            path = os.path.join(out, f"{case}.{copy}.hex")
            write_replay(path, case, copy, seed, entries, summary)
            rows.append((f"{case}.{copy}.hex", summary, os.path.getsize(path)))
    return rows


def print_rows(rows):
    print(f"{'file':28} {'N':>7} {'E':>6} {'p':>2} {'writes':>7} {'record_go':>9} "
          f"{'rst_fast_n':>10} {'rst_half_n':>10} {'bytes':>8}  unknown before reset; half_phase off in reset")
    for name, summary, size in rows:
        fast, half = summary["resets"]["fast"], summary["resets"]["half"]
        unknown = ", ".join(f"{pin} {count}" for pin, count in summary["unknown"].items()) or "none"
        print(f"{name:28} {summary['length']:7} {summary['entries']:6} {summary['parity']:2} {summary['writes']:7} "
              f"{summary['record_go']:9} {f'{fast[0]} f {fast[1]} r':>10} {f'{half[0]} f {half[1]} r':>10} "
              f"{size:8}  {unknown}; {summary['phase_in_reset']}")
    print(f"total {len(rows)} files, {sum(row[2] for row in rows)} bytes, "
          f"clk_fast period {rows[0][1]['period_ps'] if rows else 0} ps as simulated")


def main():
    parser = argparse.ArgumentParser(description="partition replay files from the top's runs")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--cell-models", help="folder of the kit's cell models; runs the simulator")
    parser.add_argument("--work", help="folder of the captures and replay files of a simulator run")
    parser.add_argument("--capture", help="folder of saved captures, read without a simulator run")
    parser.add_argument("--out", help="folder for the replay files of --capture")
    parser.add_argument("--case", action="append", help="case name (default: every run of the design)")
    parser.add_argument("--copy", action="append", choices=COPIES, help="partition copy (default: all four)")
    parser.add_argument("--compare", help="committed folder that the replay files must equal")
    parser.add_argument("--generated", help="folder of replay files to compare alone, without generating them")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1, help="simulator seed of the captured runs")
    args = parser.parse_args()
    name = "partition replay"
    started = time.time()

    try:
        design = json.load(open(args.design))
        cases = args.case or [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
        copies = args.copy or COPIES
        if args.cell_models:
            if not args.work:
                raise ReplayError("--work is needed with --cell-models")
            models = kit_models(args.cell_models)
            os.makedirs(args.work, exist_ok=True)
            seconds = capture_runs(design, models, args.work, cases, args.jobs, args.seed)
            with open(os.path.join(args.work, "capture", "seed"), "w") as out:
                out.write(f"{args.seed}\n")
            print("simulator runs: " + ", ".join(f"{case} {seconds[case]:.1f} s" for case in cases))
            capture, out = os.path.join(args.work, "capture"), os.path.join(args.work, "replay")
            shutil.rmtree(out, ignore_errors=True)
        elif args.capture and args.out:
            capture, out = args.capture, args.out
        elif args.generated and args.compare:
            capture, out = None, args.generated
        else:
            raise ReplayError("give --cell-models with --work, --capture with --out, or --generated with --compare")
        rows = generate(capture, out, cases, copies) if capture else []
        if rows:
            print_rows(rows)
        differences = []
        if args.compare:
            names, differences = compare(out, args.compare)
            for line in differences[:20]:
                print(f"  {line}")
    except (ReplayError, CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"{name}: FAIL ({error}) after {time.time() - started:.1f} s")
        sys.exit(1)

    if differences:
        print(f"{name}: FAIL ({len(differences)} of {len(names)} files differ from {args.compare}, "
              f"first: {differences[0]}) after {time.time() - started:.1f} s")
        sys.exit(1)
    checked = f", equal to {args.compare}" if args.compare else ""
    print(f"{name}: PASS ({len(rows) or len(names)} files{checked}) in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
