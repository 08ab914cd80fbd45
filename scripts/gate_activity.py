#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_activity.py
# Clock gate closed cycles and load checks on the netlist
# ----------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, bench_faults, instances, kit_models, require, simulate, simulator_errors, \
    write_flavour_cells  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BIND = os.path.join(ROOT, "scripts", "gate_activity_bind.sv")

RUNS = ["idle", "workload", "gaps"]
PARTITIONS = ["u_tributary_xi", "u_tributary_xq", "u_tributary_yi", "u_tributary_yq"]
TWIN = "nabeul_fem_tb.u_twin"
DUT = "nabeul_fem_tb.dut"

# Gated units, in report order, with the twin's clock and reset of their
# domain: partition units relative to the partition, top units to the top
UNITS = {
    "record_buffer":      ("tributary",  "clk_fast",                           "rst_fast_q"),
    "real_fft":           ("tributary",  "clk_half",                           "rst_half_q"),
    "u_reorder":          ("tributary",  "clk_half",                           "rst_half_q"),
    "moment_accumulator": ("tributary",  "clk_half",                           "rst_half_q"),
    "tributary":          ("tributary",  "clk_half",                           "rst_half_q"),
    "cross_power":        ("nabeul_fem", "u_cross_power.clk_half",             "u_cross_power.rst_transform_half_n"),
    "fit_engine":         ("nabeul_fem", "u_fit_engine.clk_quarter",           "u_fit_engine.rst_fit_quarter_n"),
    "packet_port":        ("nabeul_fem", "u_packet_port.u_stream_in.clk_fast", "u_packet_port.u_stream_in.rst_port_fast_n"),
}

# Instance of the top that holds each top unit
TOP_UNITS = {"u_cross_power": "cross_power", "u_fit_engine": "fit_engine", "u_packet_port": "packet_port"}

# Activity of the units with a gate on their activity enable, as loads of
# the twin ({s} is the unit's scope): a record from its first sample until
# its last bin or copy leaves, bins in the cross-power pipeline and the
# window close, the take of a window, every fit step and the release
ACTIVITY = {
    "real_fft":           "{s}.sample_first || (|{s}.start_line) || {s}.write_active || {s}.read_active "
                          "|| (|{s}.out_valid)",
    "moment_accumulator": "{s}.sample_first || {s}.collecting || {s}.quad_first || {s}.record_done "
                          "|| {s}.power_ready || {s}.copy_ready",
    "cross_power":        "{s}.bin_valid || {s}.s1_valid || {s}.s2_valid || {s}.s3_valid || {s}.s4_valid "
                          "|| {s}.window_done",
    "fit_engine":         "{s}.take || ({s}.state != 5'd0) || ({s}.report_taken && {s}.result_valid)",
}
ACTIVITY_SCOPES = {"real_fft": "u_real_fft", "moment_accumulator": "u_moment_accumulator",
                   "cross_power": "u_cross_power", "fit_engine": "u_fit_engine"}

# A gate may be open for nothing in at most this share of the cycles,
# which covers the hold after a unit's last load
IDLE_OPEN_SHARE = 0.05

WORD_GATE = re.compile(r"u_record_buffer\.g_buffer\[(\d)\]\.g_word\[(\d)\]\.u_word_gate\.u_cell$")
STORE_BIT = re.compile(r"u_record_buffer\.g_buffer\[(\d)\]\.g_word\[(\d)\]\.data\[(\d+)\]\$")
GATE_LINE = re.compile(r"^GATE (\S+) unit (\S+) cycles (\d+) closed (\d+) loads (\d+) violations (\d+) "
                       r"extra (\d+) idle (\d+) misses (\d+)$", re.M)
WORD_LINE = re.compile(r"^WORD (\S+) writes (\d+) wrong (\d+)$", re.M)
STEP_LINE = re.compile(r"^TWIN compared (\d+) differ (\d+)$", re.M)
MONITOR_FAULT = re.compile(r"^(gate|store word) ")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def register_path(name):
    """The RTL path of a netlist register, without synthesis's suffix."""
    path = re.sub(r"\$.*$", "", name)
    if not re.fullmatch(r"[A-Za-z_][\w.\[\]]*", path):
        raise CannotRun(f"register {name} has no RTL path the twin can name")
    return path


# ----------------------------------------------------------------------
# Gates of one netlist and the registers behind each
# ----------------------------------------------------------------------
class Gate:
    def __init__(self, name, pins, unit, rtl, registers):
        self.name = name
        self.pins = pins
        self.unit = unit
        self.rtl = rtl
        self.registers = registers
        self.enable_register = None


def read_gates(path, level):
    text = open(require(path)).read()
    cells = {}
    drivers = {}
    by_clock = collections.defaultdict(list)
    for master, name, pins, _, _ in instances(text):
        cells[name] = (master, pins)
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
        if "CLK" in pins and not master.startswith("ICG"):
            by_clock[pins["CLK"]].append(name)

    gates = []
    for name, (master, pins) in cells.items():
        if not master.startswith("ICG"):
            continue
        registers = []
        for register in by_clock.get(pins["GCLK"], []):
            register_master, register_pins = cells[register]
            # Lockup latches of the chains pass data only in shift
            if register_master.startswith(("DLL", "DHL")):
                continue
            if "QN" not in register_pins and "Q" not in register_pins:
                raise CannotRun(f"{register} behind {name} has neither Q nor QN")
            registers.append((register, register_master, register_pins))
        if not registers:
            raise CannotRun(f"clock gate {name} of {level} drives no register")
        paths = [register_path(register) for register, _, _ in registers]
        rtl = not name.startswith("clockgate$")
        if level == "tributary":
            if WORD_GATE.search(name):
                unit = "record_buffer"
            elif any("." not in path for path in paths):
                unit = "tributary"
            elif all(path.startswith("u_real_fft.u_reorder.") for path in paths):
                unit = "u_reorder"
            elif all(path.startswith("u_real_fft.") for path in paths):
                unit = "real_fft"
            elif all(path.startswith("u_moment_accumulator.") for path in paths):
                unit = "moment_accumulator"
            else:
                raise CannotRun(f"clock gate {name} of {level} clocks registers of several units")
        else:
            owners = {TOP_UNITS.get(path.split(".")[0]) for path in paths}
            if len(owners) != 1 or None in owners:
                raise CannotRun(f"clock gate {name} of {level} clocks registers outside the gated units")
            unit = owners.pop()
        gate = Gate(name, pins, unit, rtl, registers)

        # An inferred gate whose enable is the unit's activity register,
        # through inverters and buffers
        net = pins["ENA"]
        for _ in range(4):
            driver = drivers.get(net)
            if driver is None:
                break
            driver_master, driver_pins = cells[driver]
            if re.match(r"(INV|BUF|HB)", driver_master):
                net = driver_pins["A"]
                continue
            if "CLK" in driver_pins:
                gate.enable_register = register_path(driver)
            break
        gates.append(gate)
    return gates


# ----------------------------------------------------------------------
# Monitors: one a gate instance, one a record store word
# ----------------------------------------------------------------------
def register_value(scope, register, pins):
    if "QN" in pins:
        return f"~{scope}.{escape(register)}.QN"
    return f"{scope}.{escape(register)}.Q"


def monitor_lines(gates, level, module):
    lines = [f"module {module};", ""]
    count = 0
    words = 0
    scopes = PARTITIONS if level == "tributary" else [None]
    for scope in scopes:
        twin_level = f"{TWIN}.{scope}" if scope else TWIN
        dut_level = f"{DUT}.{scope}" if scope else DUT
        for gate in sorted(gates, key=lambda gate: gate.name):
            _, clock, reset = UNITS[gate.unit]
            if level == "tributary" and gate.pins["CLK"] != clock:
                raise CannotRun(f"clock gate {gate.name} of {gate.unit} is on {gate.pins['CLK']}, not {clock}")
            label = f"{scope or 'top'}/{gate.name}"
            exact = 0
            activity = 0
            active = "1'b0"
            twin_bits = []

            match = WORD_GATE.search(gate.name)
            if match:
                # Release 1.1's write select of this word
                buffer, word = (int(value) for value in match.groups())
                active = (f"{twin_level}.store_write && {twin_level}.tap_buffer_q == 1'b{buffer} "
                          f"&& {twin_level}.tap_word_q == 3'd{word}")
                exact = 1
                bits = {}
                for register, _, pins in gate.registers:
                    found = STORE_BIT.search(register)
                    if not found or (int(found.group(1)), int(found.group(2))) != (buffer, word):
                        raise CannotRun(f"word gate {gate.name} clocks {register}")
                    bits[int(found.group(3))] = register_value(dut_level, register, pins)
                if sorted(bits) != list(range(64)):
                    raise CannotRun(f"word gate {gate.name} clocks {len(bits)} bits of its word")
                lines += [f"  store_word_monitor u_store_{scope.split('_')[-1]}_{buffer}_{word} (",
                          f"    .clk      ({twin_level}.clk_fast),",
                          f"    .reset_n  ({twin_level}.rst_fast_q),",
                          f"    .write    ({active}),",
                          f"    .tap_data ({twin_level}.tap_data_q),",
                          f"    .word     ({{{', '.join(bits[bit] for bit in range(63, -1, -1))}}})",
                          "  );", ""]
                words += 1
            else:
                activity_gate = gate.unit in ACTIVITY and (
                    gate.rtl or gate.enable_register == f"{ACTIVITY_SCOPES[gate.unit]}.enable_q")
                if activity_gate:
                    unit_scope = f"{twin_level}.{ACTIVITY_SCOPES[gate.unit]}"
                    active = ACTIVITY[gate.unit].format(s=unit_scope)
                    activity = 1
                # The twin of an RTL gate has that gate too, so only the
                # inferred gates are judged by their registers
                if not gate.rtl:
                    twin_bits = [f"{twin_level}.{register_path(register)}" for register, _, _ in gate.registers]
                elif not activity_gate:
                    raise CannotRun(f"RTL clock gate {gate.name} has no activity to judge its loads by")
            width = max(len(twin_bits), 1)
            twin = f"{{{', '.join(twin_bits)}}}" if twin_bits else "1'b0"
            lines += [f"  gate_activity_monitor #(.NAME(\"{label}\"), .UNIT(\"{gate.unit}\"), .WIDTH({width}), "
                      f".EXACT({exact}), .ACTIVITY({activity})) u_gate_{count} (",
                      f"    .reference_clk ({twin_level}.{clock}),",
                      f"    .clk           ({dut_level}.{escape(gate.name)}.CLK),",
                      f"    .gated_clk     ({dut_level}.{escape(gate.name)}.GCLK),",
                      f"    .reset_n       ({twin_level}.{reset}),",
                      f"    .active        ({active}),",
                      f"    .twin          ({twin})",
                      "  );", ""]
            count += 1

    lines += ["endmodule", ""]
    return lines, count, words


def fault_lines(top_gates, partition_gates, fault):
    """Planted faults on the netlist's gates, each from the end of its reset."""
    if fault == "fit":
        gate = next((gate for gate in top_gates if gate.unit == "fit_engine" and gate.rtl), None)
        if gate is None:
            raise CannotRun("no clock gate of the fit engine in the top netlist")
        # The fit's gate loses the cycle that takes a window
        return ["module gate_activity_fault;",
                "  initial begin",
                f"    wait ({TWIN}.u_fit_engine.rst_fit_quarter_n === 1'b1);",
                f"    force {DUT}.{escape(gate.name)}.ENA = {TWIN}.u_fit_engine.state != 5'd0 "
                f"|| {TWIN}.u_fit_engine.report_taken;",
                "  end",
                "endmodule", ""]
    if fault == "fft":
        gate = next((gate for gate in partition_gates if gate.unit == "real_fft"
                     and gate.enable_register == "u_real_fft.enable_q"), None)
        if gate is None:
            raise CannotRun("no activity gate of real_fft in the partition netlist")
        return ["module gate_activity_fault;",
                "  initial begin",
                f"    wait ({TWIN}.u_tributary_xi.rst_half_q === 1'b1);",
                f"    force {DUT}.u_tributary_xi.{escape(gate.name)}.ENA = 1'b0;",
                "  end",
                "endmodule", ""]
    return []


# The netlist's outputs against the twin's wherever the twin's are known,
# and the report word only while it is valid
TWIN_STEP = """module twin_step_monitor;
  int compared;
  int differ;
  always @(negedge nabeul_fem_tb.clk_fast) begin
    logic [34:0] twin;
    logic [34:0] netlist;
    twin    = {@TWIN@.tap_hold, @TWIN@.cfg_ready, @TWIN@.rpt_valid, @TWIN@.rpt_valid ? @TWIN@.rpt_data : 32'd0};
    netlist = {@DUT@.tap_hold, @DUT@.cfg_ready, @DUT@.rpt_valid, @TWIN@.rpt_valid ? @DUT@.rpt_data : 32'd0};
    if (!$isunknown(twin)) begin
      compared++;
      if (netlist !== twin) begin
        differ++;
        if (differ <= 3) begin
          $error("netlist outputs %h differ from the twin's %h", netlist, twin);
        end
      end
    end
  end
  final begin
    $display("TWIN compared %0d differ %0d", compared, differ);
  end
endmodule
""".replace("@TWIN@", TWIN).replace("@DUT@", DUT)


# ----------------------------------------------------------------------
# RTL twin: the design's RTL with its two netlist modules renamed
# ----------------------------------------------------------------------
def twin_sources(work, patch):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    copy = os.path.join(work, "twin")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    if patch:
        with open(patch) as patch_file:
            subprocess.run(["patch", "-s", "-p1"], stdin=patch_file, cwd=copy, check=True)

    renames = {"rtl/top/nabeul_fem.sv": [(r"^module\s+nabeul_fem\b", "module twin_nabeul_fem", 1),
                                         (r"^(\s*)tributary(\s+(?:#|u_))", r"\1twin_tributary\2", 4)],
               "rtl/tributary/tributary.sv": [(r"^module\s+tributary\b", "module twin_tributary", 1)]}
    for path, rules in renames.items():
        full = os.path.join(copy, path)
        text = open(full).read()
        for pattern, replacement, expected in rules:
            text, count = re.subn(pattern, replacement, text, flags=re.M)
            if count != expected:
                raise CannotRun(f"twin: {count} matches of {pattern} in {path}, expected {expected}")
        open(full, "w").write(text)

    rtl = [os.path.join(copy, path) for path in design["files"] if path.startswith("rtl/")]
    macros = [os.path.join(ROOT, path) for path in design["files"] if not path.startswith("rtl/")]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    return rtl, macros, bench


def first_fault(log, errors):
    """The first gate or store word finding in simulated time, from the simulator's error lines."""
    for line in log.splitlines():
        for pattern in errors:
            match = pattern.search(line)
            if match and MONITOR_FAULT.match(match.group("message")):
                return match.group("message")
    return None


def report_faults(gates, words, step, monitors=None, word_monitors=None):
    """Monitors that closed no report, against the counts of the netlist where they are given."""
    faults = []
    if (monitors is None and not gates) or (monitors is not None and len(gates) != monitors):
        faults.append(f"{len(gates)} gate monitors reported" + (f", expected {monitors}" if monitors else ""))
    if word_monitors is not None and len(words) != word_monitors:
        faults.append(f"{len(words)} store word monitors reported, expected {word_monitors}")
    if not step or step[0][0] == 0:
        faults.append("the netlist's outputs were never compared with the twin's")
    return faults


def parse_log(log):
    """Reports of the gate monitors, the store word monitors and the twin comparison."""
    gates = [(name, unit, *(int(value) for value in values))
             for name, unit, *values in GATE_LINE.findall(log)]
    words = [(name, int(writes), int(wrong)) for name, writes, wrong in WORD_LINE.findall(log)]
    step = [(int(compared), int(differ)) for compared, differ in STEP_LINE.findall(log)]
    return gates, words, step


def judge_log(log, code, errors=None):
    """Faults of one run's log that need no counts of the netlist."""
    return report_faults(*parse_log(log)) + bench_faults(log, code, errors)


def run_case(case, files, work, timeout):
    log_path = os.path.join(work, f"{case}.log")
    code, log, seconds = simulate(files, "nabeul_fem_tb", log_path, plusargs=[f"+test={case}"], gates=True,
                                  timeout=timeout)
    return (code, log, seconds, *parse_log(log))


def main():
    parser = argparse.ArgumentParser(description="closed clock gate cycles and loads on the gated netlist")
    parser.add_argument("--netlist", required=True, help="gated netlist of the top")
    parser.add_argument("--partition-netlist", required=True, help="gated netlist of the partition")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", choices=["fft", "fit"], help="hold one gate's enable wrong after reset")
    parser.add_argument("--patch", help="patch of the RTL that the partition netlist was synthesized from")
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    name = "gate_activity"
    if args.fault:
        name += f" (planted fault {args.fault})"
    if args.patch:
        name += f" (patch {os.path.basename(args.patch)})"

    failures = []
    first_faults = []
    bench_failures = []
    results = {}
    try:
        errors = simulator_errors()
        os.makedirs(args.work, exist_ok=True)
        top_gates = read_gates(args.netlist, "nabeul_fem")
        partition_gates = read_gates(args.partition_netlist, "tributary")
        units = collections.Counter(gate.unit for gate in top_gates + partition_gates)
        missing = [unit for unit in UNITS if unit not in units]
        if missing:
            raise CannotRun(f"no clock gate found for {', '.join(missing)}")
        for unit in ("real_fft", "moment_accumulator"):
            if not any(gate.unit == unit and gate.enable_register == f"{ACTIVITY_SCOPES[unit]}.enable_q"
                       for gate in partition_gates):
                raise CannotRun(f"no gate of {unit} is enabled by its activity register")

        partition_lines, partition_count, words = monitor_lines(partition_gates, "tributary",
                                                                "gate_activity_partitions")
        top_lines, top_count, _ = monitor_lines(top_gates, "nabeul_fem", "gate_activity_top")
        monitors = partition_count + top_count
        generated = os.path.join(args.work, "gate_monitors.sv")
        with open(generated, "w") as out:
            out.write("\n".join(partition_lines + top_lines) + "\n")
            out.write(TWIN_STEP + "\n")
            for line in fault_lines(top_gates, partition_gates, args.fault):
                out.write(line + "\n")
            out.write("bind nabeul_fem_tb gate_activity_partitions u_gate_partitions ();\n")
            out.write("bind nabeul_fem_tb gate_activity_top u_gate_top ();\n")
            out.write("bind nabeul_fem_tb twin_step_monitor u_twin_step ();\n")
            if args.fault:
                out.write("bind nabeul_fem_tb gate_activity_fault u_gate_fault ();\n")

        print(f"gates: {len(partition_gates)} in the partition (x4), {len(top_gates)} in the top; "
              + ", ".join(f"{unit} {units[unit]}" for unit in UNITS))

        netlists = [args.netlist, args.partition_netlist]
        flavours = write_flavour_cells(netlists, args.cell_models, os.path.join(args.work, "flavour_cells.v"))
        rtl, macros, bench = twin_sources(args.work, args.patch)
        files = (kit_models(args.cell_models) + [flavours] + args.macro_model + netlists + rtl + bench
                 + [BIND, generated])
        for macro in macros:
            if os.path.abspath(macro) not in {os.path.abspath(path) for path in args.macro_model}:
                raise CannotRun(f"design file {macro} is not given as a macro model")

        for case in args.runs:
            code, log, seconds, gates, word_rows, step = run_case(case, files, args.work, args.timeout)
            results[case] = (seconds, gates, word_rows)

            # A netlist that has left its twin gives findings that follow
            # from the first, so that one leads the list
            first = first_fault(log, errors)
            if first:
                first_faults.append(f"{case}: first in time: {first}")
            faults = bench_faults(log, code, errors)
            if faults:
                bench_failures += [f"{case}: {fault}" for fault in faults]
                bench_failures.append(f"{case}: the testbench did not pass on the netlist, "
                                      f"see {args.work}/{case}.log")
            failures += [f"{case}: {fault}" for fault in report_faults(gates, word_rows, step, monitors, words)]
            if step and step[0][1]:
                bench_failures.append(f"{case}: the netlist's outputs differ from the twin's in {step[0][1]} cycles")
            for word, writes, wrong in word_rows:
                if wrong:
                    failures.append(f"{case}: record store word {word} wrong after {wrong} edges")
                if case != "idle" and writes == 0:
                    failures.append(f"{case}: record store word {word} never written")
    except (CannotRun, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    # ------------------------------------------------------------------
    # Counts per unit and run, and each gate's own
    # ------------------------------------------------------------------
    print(f"{'run':9s} {'unit':19s} {'gates':>5s} {'cycles':>9s} {'closed %':>8s} {'loads':>8s} "
          f"{'closed in load':>14s} {'open for nothing':>16s} {'worst gate %':>12s}")
    for case, (seconds, gates, _) in results.items():
        detail = open(os.path.join(args.work, f"{case}_gates.txt"), "w")
        by_unit = collections.defaultdict(list)
        for row in gates:
            by_unit[row[1]].append(row)
        for unit in UNITS:
            rows = by_unit.get(unit, [])
            cycles, closed, loads, violations, extra, idle = (sum(row[column] for row in rows)
                                                              for column in range(2, 8))
            worst = 0.0
            for label, _, gate_cycles, gate_closed, gate_loads, gate_violations, gate_extra, gate_idle, \
                    misses in rows:
                share = gate_idle / gate_cycles if gate_cycles else 0.0
                worst = max(worst, share)
                detail.write(f"{label} {unit} cycles {gate_cycles} closed {gate_closed} loads {gate_loads} "
                             f"violations {gate_violations} extra {gate_extra} idle {gate_idle} "
                             f"misses {misses}\n")
                if gate_violations:
                    failures.append(f"{case}: {label} closed in {gate_violations} cycles that load data")
                if gate_extra:
                    failures.append(f"{case}: {label} open in {gate_extra} cycles outside its word's writes")
                if misses:
                    failures.append(f"{case}: {label} saw no clock edge in {misses} cycles of its twin")
                if share > IDLE_OPEN_SHARE:
                    failures.append(f"{case}: {label} open for nothing in {100 * share:.1f}% of cycles, "
                                    f"at most {100 * IDLE_OPEN_SHARE:.0f}% allowed")
                if gate_cycles == 0:
                    failures.append(f"{case}: {label} counted no cycle")
            if case != "idle" and rows and loads == 0:
                failures.append(f"{case}: {unit} never loads, so the run checks nothing there")
            print(f"{case:9s} {unit:19s} {len(rows):5d} {cycles:9d} "
                  f"{100 * closed / cycles if cycles else 0.0:8.1f} {loads:8d} {violations + extra:14d} "
                  f"{idle:16d} {100 * worst:12.1f}")
        detail.close()
        word_rows = results[case][2]
        print(f"{case:9s} record store: {len(word_rows)} words, {sum(row[1] for row in word_rows)} writes, "
              f"{sum(row[2] for row in word_rows)} edges with a wrong word")
        print(f"{case:9s} simulated in {seconds:.0f} s, each gate in {args.work}/{case}_gates.txt")

    failures = first_faults + failures + bench_failures
    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        print(f"{name}: FAIL ({len(failures)} faults, first: {failures[0]})")
        sys.exit(1)
    print(f"{name}: PASS (every gate open in every cycle that loads data and closed in all but "
          f"{100 * IDLE_OPEN_SHARE:.0f}% of the others, every record store word loaded on exactly its "
          f"writes, in {', '.join(results)})")


if __name__ == "__main__":
    main()
