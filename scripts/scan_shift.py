#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Shift simulation through every stitched scan chain
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CannotRun, find_instance, instances, kit_models, reconnect, require, run_faults, \
    simulate, simulator_errors, verdict, write_flavour_cells

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
DONE = re.compile(r"^SHIFT DONE (\d+) cycles$", re.M)
BASE_PATTERN = "00110101"
DIVIDER_COPIES = ("u_clock_reset", "u_strip_clocks")


def judge_log(log, code, cycles=None, errors=None):
    """Faults of the harness's log: the simulator's errors and exit, and its closing line."""
    faults, done = run_faults(log, code, DONE, errors)
    if done and cycles is not None and int(done.group(1)) != cycles:
        faults.append(f"the harness shifted {done.group(1)} cycles of {cycles}")
    return faults


def load_chains(path, offset=0):
    chains = {}
    for chain in json.load(open(require(path)))["chains"]:
        index = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
        out_index = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        if index != out_index:
            raise CannotRun(f"chain {chain['scan_in']} ends on {chain['scan_out']}")
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        if len(flops) != chain["length"]:
            raise CannotRun(f"chain {index} lists {len(flops)} flops against length {chain['length']}")
        chains[index + offset] = chain
    return chains


def chain_polarity(chain, masters):
    """Each flop whose chain output is QN inverts; lockup latches do not."""
    inversions = 0
    for element in chain["elements"]:
        if element["kind"] == "flop":
            master = masters.get(element["name"])
            if master is None:
                raise CannotRun(f"chain element {element['name']} not in the netlist")
            inversions += 1 if re.match(r"(SDFH|DFFHQN)", master) else 0
    return inversions % 2


# ----------------------------------------------------------------------
# Stimulus: flushes, the base pattern and a walking one per chain
# ----------------------------------------------------------------------
def build_stimulus(chain_ids, longest, width):
    span = longest + 16
    sequences = {}
    for chain in chain_ids:
        bits = [0] * span + [1] * span
        bits += [int(BASE_PATTERN[(cycle + chain) % 8]) for cycle in range(span)]
        walking = [0] * span
        walking[(5 * chain) % (span // 2)] = 1
        bits += walking + [0] * span
        sequences[chain] = bits
    cycles = len(next(iter(sequences.values())))
    words = []
    for cycle in range(cycles):
        word = 0
        for chain, bits in sequences.items():
            word |= bits[cycle] << chain
        words.append(f"{word:0{(width + 3) // 4}x}")
    return sequences, words


def check_chain(chain, length, polarity, sent, received):
    failures = []
    for cycle in range(length, len(sent)):
        expected = str(sent[cycle - length] ^ polarity)
        if received[cycle] != expected:
            failures.append(f"chain {chain}: cycle {cycle} read {received[cycle]}, expected {expected}")
            break
    first_known = next((cycle for cycle, bit in enumerate(received) if bit in "01"), None)
    return failures, first_known


def measured_delay(sent, received):
    """Returns (delay, polarity) of the walking one, or None."""
    ones = [cycle for cycle, bit in enumerate(sent) if bit]
    walking = ones[-1]
    for delay in range(1, len(sent) - walking):
        for polarity in (0, 1):
            if all(received[cycle] == str(sent[cycle - delay] ^ polarity)
                   for cycle in range(walking, min(len(sent), walking + delay + 8))):
                return delay, polarity
    return None


# ----------------------------------------------------------------------
# Fault: one flop dropped from a chain in a copy of the netlist
# ----------------------------------------------------------------------
def plant_fault(text, chains, chain_id, position):
    elements = chains[chain_id]["elements"]
    if not 1 <= position < len(elements):
        raise CannotRun(f"fault position {position} is outside chain {chain_id}")
    skipped = elements[position - 1]
    target = elements[position]
    if skipped["kind"] != "flop" or target["kind"] != "flop":
        raise CannotRun("fault position must join two flops")
    _, skipped_pins, _, _ = find_instance(text, skipped["name"])
    return reconnect(text, target["name"], "SI", skipped_pins["SI"]), \
        f"SI of {target['name']} moved past {skipped['name']} in chain {chain_id}"


def probe_lines(text):
    """Names the divider flops and clock nets of both divider copies for
    the harness, in the order of DIVIDER_COPIES."""
    lines = []
    divider = {}
    cells = {}
    for master, name, pins, _, _ in instances(text):
        for unit in DIVIDER_COPIES:
            for kind in ("half", "quarter"):
                if re.fullmatch(rf"{unit}\.divider_{kind}_q(\$\S*)?", name):
                    divider[(unit, kind)] = (name, "QN" if "QN" in pins else "Q")
                for cell in ("buf", "mux"):
                    if name == f"{unit}.u_{kind}_{cell}.u_cell":
                        cells[(unit, kind, cell)] = name
    flops = {}
    for index, unit in enumerate(DIVIDER_COPIES):
        for kind in ("half", "quarter"):
            if (unit, kind) not in divider or (unit, kind, "buf") not in cells or (unit, kind, "mux") not in cells:
                raise CannotRun(f"{unit} {kind} divider flop or clock cells not found by name")
            name, pin = divider[(unit, kind)]
            invert = "~" if pin == "QN" else ""
            lines.append(f"assign divider_{kind}[{index}] = {invert}dut.\\{name} .{pin};")
            lines.append(f"assign {kind}_divided[{index}] = dut.\\{cells[(unit, kind, 'buf')]} .Y;")
            lines.append(f"assign clk_{kind}[{index}] = dut.\\{cells[(unit, kind, 'mux')]} .Y;")
            flops[(unit, kind)] = name
    return lines, flops


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of one level")
    parser.add_argument("--level", required=True, choices=["tributary", "nabeul_fem"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist", help="partition netlist linked under the top")
    parser.add_argument("--partition-chains", help="partition chain list for the top's pins 8 to 39")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", help="CHAIN:POSITION drops the flop ahead of POSITION in a copy; "
                        "divider or strip-divider frees the half-rate divider flop of clock_reset or of "
                        "the strip's copy in a copy")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    name = f"scan_shift {args.level}" + (" (planted fault)" if args.fault else "")

    try:
        errors = simulator_errors()
        os.makedirs(args.work, exist_ok=True)
        top = args.level == "nabeul_fem"
        text = open(require(args.netlist)).read()
        chains = load_chains(args.chains)
        masters = {found: master for master, found, _, _, _ in instances(text)}
        polarities = {chain: chain_polarity(chains[chain], masters) for chain in chains}
        netlists = [args.netlist]

        if top:
            if not args.partition_netlist or not args.partition_chains:
                raise CannotRun("the top needs --partition-netlist and --partition-chains")
            partition_text = open(require(args.partition_netlist)).read()
            partition_masters = {found: master for master, found, _, _, _ in instances(partition_text)}
            partition_chains = load_chains(args.partition_chains)
            for slot in range(4):
                for index, chain in partition_chains.items():
                    chains[8 + 8 * slot + index] = chain
                    polarities[8 + 8 * slot + index] = chain_polarity(chain, partition_masters)
            netlists.append(args.partition_netlist)
            probes, divider_flops = probe_lines(text)
            with open(os.path.join(args.work, "scan_probes.svh"), "w") as out:
                out.write("\n".join(probes) + "\n")

        width = 40 if top else 8
        if sorted(chains) != list(range(width)):
            raise CannotRun(f"chains found for pins {sorted(chains)}, expected 0 to {width - 1}")

        fault_note = None
        if args.fault in ("divider", "strip-divider"):
            if not top:
                raise CannotRun("the dividers are at the top")
            flop = divider_flops[("u_clock_reset" if args.fault == "divider" else "u_strip_clocks", "half")]
            _, divider_pins, _, _ = find_instance(text, flop)
            if "QN" not in divider_pins:
                raise CannotRun(f"{flop} has no QN to feed back")
            text = reconnect(text, flop, "D", divider_pins["QN"])
            fault_note = f"D of {flop} fed from its own QN, so it toggles in shift"
        elif args.fault:
            chain_id, position = (int(value) for value in args.fault.split(":"))
            if chain_id >= 8:
                raise CannotRun("faults are planted in the level's own chains 0 to 7")
            text, fault_note = plant_fault(text, chains, chain_id, position)
        if fault_note:
            netlists[0] = os.path.join(args.work, "faulty.v")
            with open(netlists[0], "w") as out:
                out.write(text)

        lengths = {chain: chains[chain]["length"] for chain in chains}
        sequences, words = build_stimulus(sorted(chains), max(lengths.values()), width)
        stimulus_path = os.path.join(args.work, "stimulus.hex")
        response_path = os.path.join(args.work, "response.txt")
        with open(stimulus_path, "w") as out:
            out.write("\n".join(words) + "\n")
        if os.path.exists(response_path):
            os.remove(response_path)

        flavours = write_flavour_cells(netlists, args.cell_models, os.path.join(args.work, "flavour_cells.v"))
        files = kit_models(args.cell_models) + [flavours] + args.macro_model + netlists + [HARNESS]
        code, log, seconds = simulate(
            files, "scan_shift_tb", os.path.join(args.work, "simulation.log"),
            plusargs=[f"+stimulus={os.path.abspath(stimulus_path)}",
                      f"+response={os.path.abspath(response_path)}", f"+cycles={len(words)}",
                      f"+incdir+{os.path.abspath(args.work)}"],
            defines=["SCAN_TOP"] if top else [], gates=True, timeout=args.timeout)
    except (CannotRun, OSError, ValueError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        sys.exit(2)

    failures = judge_log(log, code, len(words), errors)
    if failures:
        failures.append(f"see {args.work}/simulation.log")
    if not os.path.exists(response_path):
        verdict(name, failures or ["no response file"])

    rows = [line.strip() for line in open(response_path)]
    if len(rows) != len(words):
        failures.append(f"{len(rows)} response cycles, expected {len(words)}")
        verdict(name, failures)

    details = []
    for chain in sorted(chains):
        received = [row[width - 1 - chain] for row in rows]
        chain_failures, first_known = check_chain(chain, lengths[chain], polarities[chain],
                                                  sequences[chain], received)
        if chain_failures:
            found = measured_delay(sequences[chain], received)
            seen = f"walking one seen after {found[0]} cycles, polarity {found[1]}" if found \
                else "walking one never seen"
            chain_failures[0] += f" (length {lengths[chain]}, polarity {polarities[chain]}; {seen})"
        failures += chain_failures
        details.append(f"chain {chain:2d}: length {lengths[chain]:4d}, inverting {polarities[chain]}, "
                       f"first known output at cycle {first_known}, "
                       f"{'fault' if chain_failures else 'pass'}")

    details += [line.strip() for line in log.splitlines() if line.startswith("R4:")]
    if top:
        details.append(f"divider flops: {', '.join(divider_flops.values())}")
    if fault_note:
        details.append(f"planted fault: {fault_note}")
    details.append(f"{len(words)} shift cycles simulated in {seconds:.0f} s")
    verdict(name, failures, details)
    scope = "40 chains at the top's pins, partition netlists linked in" if top else "8 chains"
    print(f"{name}: PASS ({scope}, every pattern out after exactly the listed length, "
          f"{len(words)} cycles{', both dividers held and no divided edge at the mode changes' if top else ''})")


if __name__ == "__main__":
    main()
