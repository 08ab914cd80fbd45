#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_activity.py
# Power of a routed level on one testbench case
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, bench_faults, kit_models, require, simulate, simulator_errors, \
    write_flavour_cells  # noqa: E402
from tool_logs import TIMER, log_faults, messages  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "power_activity.tcl")

BENCH_TOP = "nabeul_fem_tb"

# Each level's instance in the top's testbench. The partition's sign-off
# takes its power from a testbench of its own, whose replay of the workload
# is that of this copy.
INSTANCES = {"tributary": "dut.u_tributary_xi", "nabeul_fem": "dut"}

# RTL that the level's routed netlist stands in for. The other level stays
# RTL, as in the sign-off's own runs.
LEVEL_RTL = {"tributary": "rtl/tributary/", "nabeul_fem": "rtl/top/"}

# Share of the signal pins that must take their activity from the dump
# or from a running clock
PIN_SHARE = 0.95

# The simulated clk_fast period against the constraints' own
PERIOD_TOLERANCE = 0.005

SESSION_SECONDS = 1800
SESSION_CLOSING = re.compile(r"^power_activity: written to \S+$", re.M)

DUMP = """\
module power_dump;
  string path;

  // Nets of the flat netlist at the first level, pins of its cells at the second
  initial
    if ($value$plusargs("power_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(2, {scope});
    end
endmodule

bind {bench} power_dump u_power_dump ();
"""


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def bench_files(level, netlist, cell_models, work):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    own = LEVEL_RTL[level]
    rtl = [os.path.join(ROOT, path) for path in design["files"] if not path.startswith(own)]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    flavours = write_flavour_cells([netlist], cell_models, os.path.join(work, "flavour_cells.v"))

    # The kit's models set a precision of 10 ps, which carries into every
    # file read after them and would round the 0.888889 ns clock to 0.88 ns.
    # Read last, they keep it to themselves.
    return [flavours, netlist] + rtl + bench + [os.path.join(work, "power_dump.sv")] + kit_models(cell_models)


def dump_scope(level):
    return f"{BENCH_TOP}.{INSTANCES[level]}"


def vcd_clock_period(path, scope, name, edges=64):
    """Mean period of a clock in the dump, from its first rising edges."""
    stack = []
    ident = None
    scale = ""
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if words[:1] == ["$timescale"] or (scale and "$end" not in scale):
                scale += line
            if words[:1] == ["$scope"]:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$var"] and ".".join(stack) == scope and words[4] == name:
                ident = words[3]
            elif words[:1] == ["$enddefinitions"]:
                break
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", scale)
        if not match:
            raise CannotRun(f"no time scale in {path}")
        unit = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                      "fs": 1e-15}[match.group(2)]
        if ident is None:
            raise CannotRun(f"{path} has no {name} under {scope}")

        now = 0
        rises = []
        for line in vcd:
            if line.startswith("#"):
                now = int(line[1:])
            elif line.rstrip("\n") == "1" + ident:
                rises.append(now)
                if len(rises) > edges:
                    break
    if len(rises) < 3:
        raise CannotRun(f"{name} hardly toggles in {path}")
    return (rises[-1] - rises[1]) * unit / (len(rises) - 2)


# ----------------------------------------------------------------------
# Power session
# ----------------------------------------------------------------------

def judge_session_log(log, code, errors=None):
    """Faults of the power session's log: the timer's errors and exit, and the session's closing line."""
    return log_faults(log, code, SESSION_CLOSING, errors or [messages(TIMER)["error"]], "timer")[0]


def run_session(timer, environment, log_path, errors):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(timer) + [SESSION], cwd=ROOT, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the power session passed its {SESSION_SECONDS} s limit, see {log_path}")
        except OSError as error:
            raise CannotRun(f"the timer did not start: {error}")
    faults = judge_session_log(open(log_path, errors="replace").read(), result.returncode, errors)
    if faults:
        raise CannotRun(f"the power session failed ({'; '.join(faults)}), see {log_path}")
    return time.time() - started


def judge_log(log, code, errors=None):
    """Faults of the testbench run that gives the activity."""
    return bench_faults(log, code, errors)


def report_total(path):
    for line in open(require(path)):
        words = line.split()
        if words[:1] == ["Total"] and len(words) >= 5:
            return float(words[4])
    raise CannotRun(f"no Total line in {path}")


def read_pairs(path):
    rows = {}
    for line in open(require(path)):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            raise CannotRun(f"unreadable line in {path}: {line.strip()}")
        rows[fields[0]] = fields[1]
    return rows


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="power of a routed level on one testbench case")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_RTL))
    parser.add_argument("--case", required=True, help="testbench case under tests/cases")
    parser.add_argument("--results", required=True, help="the level's sign-off output folder")
    parser.add_argument("--timer", required=True, help="command that runs the power session")
    parser.add_argument("--libs", nargs="+", required=True, help="typical Liberty of cells and blocks")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and block LEF")
    parser.add_argument("--sdc", required=True, help="functional constraints of the level")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    name = f"power_activity {args.level} test={args.case}"

    failures = []
    try:
        simulator = simulator_errors()
        timer = [messages(TIMER)["error"]]
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        results = os.path.abspath(args.results)
        netlist = require(os.path.join(results, "layout", "final.v"))
        layout = require(os.path.join(results, "layout", "final.def"))
        spef = require(os.path.join(results, "parasitics", "TT.spef"))
        for path in args.libs + args.lefs + [args.sdc]:
            require(path)
        require(os.path.join(ROOT, "tests", "cases", args.case, "script.hex"))

        # Simulation of the routed netlist, dumped at the level
        scope = dump_scope(args.level)
        with open(os.path.join(work, "power_dump.sv"), "w") as out:
            out.write(DUMP.format(scope=scope, bench=BENCH_TOP))
        vcd = os.path.join(work, "activity.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        files = bench_files(args.level, netlist, args.cell_models, work)
        code, log, simulated = simulate(files, BENCH_TOP, os.path.join(work, "simulation.log"),
                                        plusargs=[f"+test={args.case}", f"+power_vcd={vcd}"], gates=True,
                                        timeout=args.timeout, threads=args.threads)
        faults = judge_log(log, code, simulator)
        if faults:
            failures += faults
            failures.append(f"the testbench did not pass, see {work}/simulation.log")
            raise CannotRun("no activity without a passing testbench run")
        if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
            raise CannotRun(f"the simulator wrote no dump {vcd}")
        period = vcd_clock_period(vcd, scope, "clk_fast")

        # Power session on the sign-off's layout and parasitics
        environment = dict(os.environ, POWER_OUT=work, POWER_LIBS=" ".join(map(os.path.abspath, args.libs)),
                           POWER_LEFS=" ".join(map(os.path.abspath, args.lefs)), POWER_DEF=layout,
                           POWER_SPEF=spef, POWER_SDC=os.path.abspath(args.sdc), POWER_VCD=vcd,
                           POWER_SCOPE=scope.replace(".", "/"))
        for stale in ("instances.tsv", "power.txt", "pins.tsv", "clocks.tsv"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        measured = run_session(args.timer, environment, os.path.join(work, "power.log"), timer)
        total_w = report_total(os.path.join(work, "power.txt"))
        require(os.path.join(work, "instances.tsv"))
        pins = read_pairs(os.path.join(work, "pins.tsv"))
        clocks = read_pairs(os.path.join(work, "clocks.tsv"))
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        for line in failures:
            print(f"  {line}")
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    # ------------------------------------------------------------------
    # Checks of the run
    # ------------------------------------------------------------------
    pin_count = int(pins.pop("pins"))
    from_dump = int(pins.get("vcd", 0))
    from_clock = int(pins.get("clock", 0))
    share = (from_dump + from_clock) / pin_count if pin_count else 0.0
    if share < PIN_SHARE:
        failures.append(f"{100 * share:.1f}% of {pin_count} pins take their activity from the dump or a clock, "
                        f"at least {100 * PIN_SHARE:.0f}% wanted, see {work}/unannotated.txt")
    if "clk_fast" not in clocks:
        failures.append("the constraints define no clk_fast")
    else:
        constrained = float(clocks["clk_fast"])
        if abs(period - constrained) > PERIOD_TOLERANCE * constrained:
            failures.append(f"clk_fast runs at {1e9 * period:.4f} ns in the simulation and "
                            f"{1e9 * constrained:.4f} ns in the constraints")
    if total_w <= 0:
        failures.append("the session gives no power")

    summary = {
        "level": args.level,
        "case": args.case,
        "results": results,
        "total_mw": 1e3 * total_w,
        "pins": pin_count,
        "pins_from_dump": from_dump,
        "pins_from_clock": from_clock,
        "clock_period_ns": 1e9 * period,
        "vcd_mb": os.path.getsize(vcd) / 1e6,
        "simulation_s": simulated,
        "power_s": measured,
    }
    with open(os.path.join(work, "session.json"), "w") as out:
        json.dump(summary, out, indent=2)

    print(f"{'pins':24s} {pin_count}, {from_dump} from the dump, {from_clock} from a running clock")
    print(f"{'clk_fast':24s} {1e9 * period:.4f} ns simulated")
    print(f"{'dump':24s} {summary['vcd_mb']:.0f} MB")
    print(f"{'simulation':24s} {simulated:.0f} s")
    print(f"{'power session':24s} {measured:.0f} s")
    if failures:
        for line in failures:
            print(f"  {line}")
        print(f"{name}: FAIL ({len(failures)} faults, first: {failures[0]})")
        sys.exit(1)
    print(f"{name}: PASS ({1e3 * total_w:.3f} mW in the table, {work}/instances.tsv)")


if __name__ == "__main__":
    main()
