# ----------------------------------------------------------------------
# netlist_sim.py
# Netlist reading, cell models and simulator runs
# ----------------------------------------------------------------------

import os
import re
import subprocess
import sys
import time

from tool_logs import SIMULATOR, log_faults, messages

SIMULATE = os.environ.get("SIMULATE_SCRIPT", "tools/simulate.sh")

KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Verdict of the testbench, the last line of a whole run
BENCH_VERDICT = re.compile(r"^BENCH (PASS|FAIL\b.*)$", re.M)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class CannotRun(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return path


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------
# Netlist instances
# ----------------------------------------------------------------------
def instances(text):
    """Yields (master, name, pins, start, end) for every cell instance."""
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        yield master, plain_name(name), pins, match.start(), match.end()


def find_instance(text, name):
    for master, found, pins, start, end in instances(text):
        if found == name:
            return master, pins, start, end
    raise CannotRun(f"instance {name} not found in the netlist")


def reconnect(text, name, pin, net):
    """Returns the netlist with one pin of one instance moved to net."""
    master, pins, start, end = find_instance(text, name)
    if pin not in pins:
        raise CannotRun(f"{name} has no pin {pin}")
    body = text[start:end]
    body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, f".{pin}({net})", body, count=1)
    if count != 1:
        raise CannotRun(f"cannot move pin {pin} of {name}")
    return text[:start] + body + text[end:]


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
def kit_models(model_dir):
    return [require(os.path.join(model_dir, name)) for name in KIT_MODEL_FILES]


def write_flavour_cells(netlists, model_dir, out_path):
    """Writes LVT and SLVT cells as wrappers of the kit's RVT models,
    which are the only behavioural models the kit carries."""
    declared = {}
    for path in kit_models(model_dir):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            directions = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
            declared[name] = ([p.strip() for p in ports.split(",") if p.strip()], directions)

    wanted = set()
    for path in netlists:
        wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(path).read(), re.M))

    lines = []
    for cell in sorted(wanted):
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in declared:
            raise CannotRun(f"no kit model for {cell}")
        ports, directions = declared[base]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for direction, names in directions:
            lines.append(f"  {direction} {names.strip()};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return out_path


# ----------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------
def simulate(files, top, log_path, plusargs=(), defines=(), gates=False, seed=1, timeout=900,
             random_start=None, threads=None):
    list_path = os.path.splitext(log_path)[0] + ".f"
    with open(list_path, "w") as out:
        out.write("\n".join(os.path.abspath(require(path)) for path in files) + "\n")
    command = [SIMULATE, "--files", list_path, "--top", top, "--seed", str(seed)]
    for define in defines:
        command += ["--define", define]
    if gates:
        command.append("--gates")
    if random_start:
        command += ["--random-start", f"{random_start[0]}:{random_start[1]}"]
    if threads:
        command += ["--threads", str(threads)]
    command += list(plusargs)
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation passed its {timeout} s limit, see {log_path}")
    except OSError as error:
        raise CannotRun(f"simulator did not start: {error}")
    return result.returncode, open(log_path, errors="replace").read(), time.time() - started


def simulator_errors():
    """The simulator's own error patterns, from its message file."""
    found = messages(SIMULATOR)
    return [found["error"], found["build_error"]]


def run_faults(log, code, closing, errors=None):
    """Faults of one run of a harness, and the last match of its closing line."""
    return log_faults(log, code, closing, errors or simulator_errors(), "simulator")


def bench_faults(log, code, errors=None):
    """Faults of one testbench run, which passes on BENCH PASS alone."""
    faults, _ = run_faults(log, code, BENCH_VERDICT, errors)
    failed = [match.group(0) for match in BENCH_VERDICT.finditer(log) if match.group(1) != "PASS"]
    return failed[:1] + faults


def verdict(name, failures, details=()):
    for line in details:
        print(line)
    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        print(f"{name}: FAIL ({len(failures)} faults, first: {failures[0]})")
        sys.exit(1)
